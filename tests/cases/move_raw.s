# Reads of a register right behind an accumulator row move into it

.thread 0 main
.thread 1 main
.thread 2 main
.thread 3 main

# The threads run one after another, each behind the previous one's flag, so that no other
# thread's operation takes the issue slot. Each round parks a move behind an mdot, so that the
# reader behind it is already queued when the move fires and issues in the first cycle that the
# scoreboard allows. A reader that issues a cycle early takes rows 0 to 3 as they are written.
main:
    csrr    s1, mhartid
    beqz    s1, start
    la      t0, flags
    slli    t1, s1, 2
    add     t0, t0, t1
wait:
    lw      t1, -4(t0)
    beqz    t1, wait

start:
    li      s2, 32
    li      s3, 3
    la      s0, result
    slli    t1, s1, 11
    add     s0, s0, t1
    la      t0, input
    mld     m0, (t0), s2
    addi    t0, t0, 0x20
    mld     m1, (t0), s2
    addi    t0, t0, 0x20
    mld     m2, (t0), s2
    addi    t0, t0, 0x20
    mld     m3, (t0), s2
    addi    t0, t0, 0x20
    mld     m4, (t0), s2
    addi    t0, t0, 0x20
    mld     m5, (t0), s2
    addi    t0, t0, 0x20
    mld     m6, (t0), s2
    addi    t0, t0, 0x20
    mld     m7, (t0), s2
    maccz

    # m0 row 0 as the first source of an add
    mdot.b  m2, m3, 1
    maccmv  m0, 0
    madd.b  m1, m0, m2
    mst     m1, (s0), s2
    addi    s0, s0, 0x100

    # m1 row 1 as the second source of a subtract
    mdot.b  m3, m4, 2
    maccmv  m1, 1
    msub.h  m2, m3, m1
    mst     m2, (s0), s2
    addi    s0, s0, 0x100

    # m2 row 2 as the first source of a multiply-add
    mdot.h  m4, m5, 3
    maccmv  m2, 2
    mmac.b  m3, m2, m4
    mst     m3, (s0), s2
    addi    s0, s0, 0x100

    # m3 row 0 stored straight after the move
    mdot.b  m5, m6, 4
    maccmv  m3, 0
    mst     m3, (s0), s2
    addi    s0, s0, 0x100

    # m4 row 3 as the first source of a maximum
    mdot.b  m6, m7, 5
    maccmv  m4, 3
    mmax.b  m5, m4, m6
    mst     m5, (s0), s2
    addi    s0, s0, 0x100

    # m5 row 1 as the second source of an add
    mdot.h  m7, m0, 6
    maccmv  m5, 1
    madd.h  m6, m7, m5
    mst     m6, (s0), s2
    addi    s0, s0, 0x100

    # m6 row 2 as the matrix of a dot product, moved out afterwards
    mdot.b  m0, m1, 7
    maccmv  m6, 2
    mdot.b  m6, m1, 0
    maccmv  m7, 7
    mst     m7, (s0), s2
    addi    s0, s0, 0x100

    # m7 row 0 as the source of a shift
    mdot.b  m1, m2, 0
    maccmv  m7, 0
    msll.b  m0, m7, s3
    mst     m0, (s0), s2

    # Hand over to the next thread
    fence
    la      t0, flags
    slli    t1, s1, 2
    add     t0, t0, t1
    li      t1, 1
    sw      t1, 0(t0)
    ecall

.data 0x0000
input:
    .word   0x9F767C45, 0x4164D839, 0xBDE5C099, 0x5BC8FBBC, 0xCB91CE37, 0xB0C11FDE, 0xF1446BEA, 0xD76D4330
    .word   0xBD69FE29, 0xA6EB8C9E, 0xEC1D7DA0, 0x87B0B125, 0x076CE2EF, 0xD7210DFF, 0x77330BDB, 0xC6A53877
    .word   0xF17FD374, 0x3FC1EA36, 0xA6233255, 0x0D464138, 0xE6A16A3B, 0x2827688D, 0x1CFB10F6, 0x5F2DD97F
    .word   0x7814E8A2, 0xDE527100, 0x3F1F65A8, 0x617959CE, 0x8B33E968, 0x1A1AFE87, 0x92EDCF45, 0x3FD42359
    .word   0x035B7399, 0xBB2EDB20, 0x377B9AA2, 0x687C966C, 0x478C281D, 0x2E9C82B1, 0xEA959C21, 0xDE11CC9D
    .word   0xC4069545, 0x63B229F1, 0x28DBD25E, 0xC30D8B76, 0xCC11D357, 0x126A1E48, 0x238642EA, 0x9E30691C
    .word   0x9E115E4B, 0x71E0C07E, 0x206F5C66, 0x21DA8978, 0x00745130, 0xF8EB18B9, 0xDF1461AA, 0x015C33B2
    .word   0x359EEEFB, 0xC60A3CAB, 0x3729C619, 0xF5CAE3BF, 0xFB7FF337, 0x2A759159, 0xDF561D80, 0x2A9EBA0C
    .word   0x4A0FE75D, 0x504B74BA, 0xF6236BF2, 0x32EA6928, 0x8A0A8C96, 0xE049548E, 0xAD864C44, 0xA02FDAA1
    .word   0x346C6E2B, 0x2E81D66D, 0xF0E3CD97, 0xF7F35634, 0xB0CDE917, 0x3266AA3B, 0xF770C226, 0xF7108E96
    .word   0xE4CC4132, 0x621AEF57, 0x4C7D6DF0, 0x0585A01C, 0x5C76F18A, 0x6A375391, 0x2A7C1880, 0xEF901B93
    .word   0x254CB864, 0x43892DFC, 0x10ACFF00, 0x54F46A69, 0x4D25DEB3, 0xD1412584, 0x9A656AAF, 0x960D5A8F
    .word   0x00DDB74D, 0x98921396, 0xAD8D194A, 0xB52A43AB, 0x568068B9, 0x10E6D8E6, 0x4F596727, 0x5AF84E6B
    .word   0xD18A669A, 0x4E5A3A26, 0x7B121DC5, 0xB2489191, 0x50D7D13F, 0x2F4D4C86, 0x7B3120DF, 0x78F845F5
    .word   0xB4653252, 0x2D1634B4, 0x0E979CF3, 0x419521FE, 0xF9A01FE8, 0xF06313FF, 0x05DA8467, 0xF3001CEE
    .word   0xBFF29101, 0x5B8E8FB2, 0xD84A1D3A, 0x677FD139, 0x04A012E8, 0x8C8F95EF, 0xC9A937A6, 0x6B384309
    .word   0x4D25DEB3, 0xD1412584, 0x9A656AAF, 0x960D5A8F, 0x00DDB74D, 0x98921396, 0xAD8D194A, 0xB52A43AB
    .word   0x568068B9, 0x10E6D8E6, 0x4F596727, 0x5AF84E6B, 0xD18A669A, 0x4E5A3A26, 0x7B121DC5, 0xB2489191
    .word   0x50D7D13F, 0x2F4D4C86, 0x7B3120DF, 0x78F845F5, 0xB4653252, 0x2D1634B4, 0x0E979CF3, 0x419521FE
    .word   0xF9A01FE8, 0xF06313FF, 0x05DA8467, 0xF3001CEE, 0xBFF29101, 0x5B8E8FB2, 0xD84A1D3A, 0x677FD139
    .word   0x04A012E8, 0x8C8F95EF, 0xC9A937A6, 0x6B384309, 0x9F767C45, 0x4164D839, 0xBDE5C099, 0x5BC8FBBC
    .word   0xCB91CE37, 0xB0C11FDE, 0xF1446BEA, 0xD76D4330, 0xBD69FE29, 0xA6EB8C9E, 0xEC1D7DA0, 0x87B0B125
    .word   0x076CE2EF, 0xD7210DFF, 0x77330BDB, 0xC6A53877, 0xF17FD374, 0x3FC1EA36, 0xA6233255, 0x0D464138
    .word   0xE6A16A3B, 0x2827688D, 0x1CFB10F6, 0x5F2DD97F, 0x7814E8A2, 0xDE527100, 0x3F1F65A8, 0x617959CE


.data 0x0F00
flags:
    .word   0, 0, 0, 0

.data 0x1000
result:
    .space  0x2000

# Strided access beside busy threads

.equ SHARED, 0x2000

.thread 0 load_main
.thread 1 add_main
.thread 2 add_main
.thread 3 add_main

# Thread 0: sixteen rounds of loads and unaligned stores while the others add
load_main:
    li      t0, 0xFF
    csrw    mrowmask, t0
    li      s0, 0x0400
    li      s2, 32
    li      s3, 64
    li      s4, 0
    la      s5, input
    li      s6, SHARED + 3
load_loop:
    # Rows from the input at offset 5r + 1, pitch 40
    slli    t1, s4, 2
    add     t1, t1, s4
    add     t1, t1, s5
    addi    t1, t1, 1
    li      t2, 40
    mld     m0, (t1), t2

    # Pitch-64 store at SHARED + 3, whose edge words the other threads also write
    mst     m0, (s6), s3

    # Second load at the round's own alignment, kept at s0 + 256 (r mod 8)
    add     t1, s5, s4
    addi    t1, t1, 0x47
    mld     m1, (t1), s2
    madd.b  m1, m1, m0
    andi    t1, s4, 7
    slli    t1, t1, 8
    add     t1, t1, s0
    mst     m1, (t1), s2
    addi    s4, s4, 1
    li      t1, 16
    blt     s4, t1, load_loop
    fence
    ecall

# Threads 1 to 3: add loops with scalar stores into the edge words of thread 0's rows
add_main:
    li      t0, 0xFF
    csrw    mrowmask, t0
    csrr    s1, mhartid
    slli    s0, s1, 9
    li      t0, 0x0A00
    add     s0, s0, t0
    li      s2, 32
    la      t1, input
    add     t1, t1, s1
    mld     m0, (t1), s2
    mmov.b  m2, m0
    mmov.h  m3, m0
    li      s4, 0
    li      s5, SHARED
add_loop:
    madd.b  m2, m2, m0
    madd.h  m3, m3, m2

    # Row r = i mod 8 of thread 0's store, word at SHARED + 64r
    andi    t1, s4, 7
    slli    t1, t1, 6
    add     t1, t1, s5
    slli    t2, s4, 4
    add     t2, t2, s1
    li      t3, 1
    beq     s1, t3, first_edge
    li      t3, 2
    beq     s1, t3, last_edge

    # Thread 3: whole words after the row
    sw      t2, 0x28(t1)
    sw      s4, 0x2C(t1)
    sh      t2, 0x30(t1)
    sb      s4, 0x3F(t1)
    j       add_next

    # Thread 1: bytes 0 to 2 before the row
first_edge:
    sh      t2, 0(t1)
    sb      s4, 2(t1)
    sb      t2, 1(t1)
    j       add_next

    # Thread 2: bytes 0x23 to 0x27 after the row
last_edge:
    sb      t2, 0x23(t1)
    sh      s4, 0x24(t1)
    sb      t2, 0x26(t1)
    sb      s1, 0x27(t1)

add_next:
    addi    s4, s4, 1
    li      t1, 48
    blt     s4, t1, add_loop
    mst     m2, (s0), s2
    addi    s0, s0, 0x100
    mst     m3, (s0), s2
    fence
    ecall

# Shared input, read by every thread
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

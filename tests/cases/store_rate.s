# Strided store and load rates

.equ MEASURE, 0x3F00

.measure MEASURE, 0x100

.thread 0 main

main:
    li      t0, 0xFF
    csrw    mrowmask, t0
    la      t1, input
    li      s2, 32
    mld     m0, (t1), s2
    li      s3, 64
    li      s0, MEASURE

    # Whole-word rows: 0x1000, pitch 32
    li      a0, 0x1000
    mv      a1, s2
    jal     time_stores

    # Contiguous rows from an unaligned base: 0x1403, pitch 32
    li      a0, 0x1403
    mv      a1, s2
    jal     time_stores

    # Edge words in the same banks on every row: 0x1803, pitch 64
    li      a0, 0x1803
    mv      a1, s3
    jal     time_stores

    # Unaligned rows, no bank needs more than 7 cycles for the eight rows: 0x1100, pitch 55
    li      a0, 0x1100
    li      a1, 55
    jal     time_stores

    # Unaligned rows going down, at most 8 cycles in a bank: 0x1E02, pitch -54
    li      a0, 0x1E02
    li      a1, -54
    jal     time_stores

    # Overlapping rows, at most 8 cycles in a bank: 0x2005, pitch 12
    li      a0, 0x2005
    li      a1, 12
    jal     time_stores

    # Rows that share no word, banks 0, 2, 4 and 6 need 10 cycles each: 0x2403, pitch 48
    li      a0, 0x2403
    li      a1, 48
    jal     time_stores

    # Whole-word rows: 0x0000, pitch 32
    li      a0, 0x0000
    mv      a1, s2
    jal     time_loads

    # Unaligned rows: 0x0403, pitch 33
    li      a0, 0x0403
    li      a1, 33
    jal     time_loads

    # Unaligned rows going down: 0x0A05, pitch -40
    li      a0, 0x0A05
    li      a1, -40
    jal     time_loads

    # One unaligned row eight times: 0x0C07, pitch 0
    li      a0, 0x0C07
    li      a1, 0
    jal     time_loads

    # Fill every entry of each bank's queue with a word that no later row writes again: pitch-64 rows from four
    # offsets put partial edge words into banks 0 and 4, 1 and 5, 2 and 6, and 3 and 7, one line for each row
    li      a1, 64
    li      a0, 0x3003
    mst     m0, (a0), a1
    li      a0, 0x320B
    mst     m0, (a0), a1
    li      a0, 0x3413
    mst     m0, (a0), a1
    li      a0, 0x361B
    mst     m0, (a0), a1

    # Overlapping rows 2 and 30 bytes apart queue a partial word of each row in one bank behind its read-modify-writes
    li      a0, 0x2806
    li      a1, 2
    mst     m0, (a0), a1
    li      a0, 0x2C06
    li      a1, 30
    mst     m0, (a0), a1

    fence
    ecall

# Store the cycles of one mst and of five at a0 with pitch a1, at s0 and s0 + 4
time_stores:
    fence
    rdcycle t1
    mst     m0, (a0), a1
    fence
    rdcycle t2
    sub     t2, t2, t1
    sw      t2, 0(s0)
    fence
    rdcycle t1
    mst     m0, (a0), a1
    mst     m0, (a0), a1
    mst     m0, (a0), a1
    mst     m0, (a0), a1
    mst     m0, (a0), a1
    fence
    rdcycle t2
    sub     t2, t2, t1
    sw      t2, 4(s0)
    addi    s0, s0, 8
    ret

# Store the cycles of one mld and of five into different registers at a0 with pitch a1, at s0 and s0 + 4
time_loads:
    fence
    rdcycle t1
    mld     m1, (a0), a1
    fence
    rdcycle t2
    sub     t2, t2, t1
    sw      t2, 0(s0)
    fence
    rdcycle t1
    mld     m1, (a0), a1
    mld     m2, (a0), a1
    mld     m3, (a0), a1
    mld     m4, (a0), a1
    mld     m5, (a0), a1
    fence
    rdcycle t2
    sub     t2, t2, t1
    sw      t2, 4(s0)
    addi    s0, s0, 8
    ret

.data 0x0000
input:
    .word   0x9F767C45, 0x4164D839, 0xBDE5C099, 0x5BC8FBBC, 0xCB91CE37, 0xB0C11FDE, 0xF1446BEA, 0xD76D4330
    .word   0xBD69FE29, 0xA6EB8C9E, 0xEC1D7DA0, 0x87B0B125, 0x076CE2EF, 0xD7210DFF, 0x77330BDB, 0xC6A53877
    .word   0xF17FD374, 0x3FC1EA36, 0xA6233255, 0x0D464138, 0xE6A16A3B, 0x2827688D, 0x1CFB10F6, 0x5F2DD97F
    .word   0x7814E8A2, 0xDE527100, 0x3F1F65A8, 0x617959CE, 0x8B33E968, 0x1A1AFE87, 0x92EDCF45, 0x3FD42359
    .word   0x608099F6, 0xC4BB895C, 0xED4202ED, 0xD7F20E07, 0xD7EC202A, 0x03ED3511, 0x36CBB404, 0xEE544EEB
    .word   0xDF28434D, 0x4E0433B7, 0xA2EF283A, 0x793BFB39, 0x0ADA35D1, 0xDBA8B615, 0xF3F5FA17, 0xC1E3EFAC
    .word   0x41747C23, 0x08E369B0, 0x4E4F86D7, 0x9092A4D9, 0x6C90847F, 0x189D51EC, 0x96A8DAB3, 0xDBCF34D8
    .word   0x1FD8218A, 0x936E0B4F, 0xAFCA1560, 0xBA9E5C47, 0xD50DB719, 0x32776FEA, 0x8327575B, 0xF6A6C411

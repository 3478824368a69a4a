# Edge cases of strided access and halting

.thread 0 rows_main
.thread 1 overlap_main
.thread 2 illegal_main
.thread 3 ebreak_main

# Rows that run past 0x3FFF continue at 0x0000
rows_main:
    li      s0, 0x3FD0
    li      t0, 24
    mld     m0, (s0), t0
    li      t0, 0
    li      s1, 0x0800
    mld     m1, (s1), t0
    madd.b  m2, m0, m1
    li      t0, 32
    li      s2, 0x3F90
    mst     m2, (s2), t0
    li      t0, 0x0C00
    li      t1, 40
    mst     m1, (t0), t1
    fence
    ecall

# Overlapping rows: the later row wins
overlap_main:
    li      s0, 0x0800
    li      t0, 32
    mld     m0, (s0), t0
    li      s1, 0x1001
    li      t0, 8
    mst     m0, (s1), t0
    li      s2, 0x11FF
    li      t0, -5
    mst     m0, (s2), t0
    li      s3, 0x1300
    li      t0, 0
    mst     m0, (s3), t0
    fence
    ecall

# An illegal instruction halts the thread after its matrix work
illegal_main:
    li      s0, 0x0900
    li      t0, 32
    mld     m3, (s0), t0
    li      t1, 3
    msra.h  m4, m3, t1
    li      s1, 0x1400
    mst     m4, (s1), t0
    .word   0xFFFFFFFF
    li      t2, 0xBAD
    sw      t2, 0(s1)
    ecall

ebreak_main:
    li      s0, 0x1600
    li      t0, 0x600D
    sw      t0, 0(s0)
    ebreak
    sw      zero, 0(s0)
    ecall

.data 0x3FC0
    .word   0x03020100, 0x07060504, 0x0B0A0908, 0x0F0E0D0C
    .word   0x13121110, 0x17161514, 0x1B1A1918, 0x1F1E1D1C
    .word   0x23222120, 0x27262524, 0x2B2A2928, 0x2F2E2D2C
    .word   0x33323130, 0x37363534, 0x3B3A3938, 0x3F3E3D3C

.data 0x0000
    .word   0x80FF7F01, 0x11223344, 0x55667788, 0x99AABBCC
    .word   0xDDEEFF00, 0x0F1E2D3C, 0x4B5A6978, 0x8796A5B4

.data 0x0800
    .word   0x01010101, 0x02020202, 0x03030303, 0x04040404
    .word   0x05050505, 0x06060606, 0x07070707, 0x08080808
    .word   0x11111111, 0x12121212, 0x13131313, 0x14141414
    .word   0x15151515, 0x16161616, 0x17171717, 0x18181818
    .word   0x21212121, 0x22222222, 0x23232323, 0x24242424
    .word   0x25252525, 0x26262626, 0x27272727, 0x28282828

.data 0x0900
    .word   0x8000FFFF, 0x7FFF0001, 0xC0004000, 0x12345678
    .word   0x9ABCDEF0, 0x0F0F0F0F, 0xF0F0F0F0, 0x55AA55AA

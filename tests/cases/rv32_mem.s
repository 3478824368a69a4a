# Scalar loads and stores

.equ RESULTS, 0x1000

.thread 0 start
.thread 1 start
.thread 2 start
.thread 3 start

start:
    # Point s0 at this thread's 1 KB of results and s2 at its 32 data bytes
    csrr    s1, mhartid
    slli    t0, s1, 10
    li      s0, RESULTS
    add     s0, s0, t0
    la      s2, table
    slli    t0, s1, 5
    add     s2, s2, t0

    # Every size and sign at every byte offset, misaligned ones included
    li      s3, 0
    li      s4, 16
offset_loop:
    add     t0, s2, s3
    lb      t1, 0(t0)
    sw      t1, 0(s0)
    lbu     t1, 0(t0)
    sw      t1, 4(s0)
    lh      t1, 0(t0)
    sw      t1, 8(s0)
    lhu     t1, 0(t0)
    sw      t1, 12(s0)
    lw      t1, 0(t0)
    sw      t1, 16(s0)
    addi    s0, s0, 20
    addi    s3, s3, 1
    blt     s3, s4, offset_loop

    # Largest offsets either way
    li      t0, 2048
    add     t0, s2, t0
    lw      t1, -2048(t0)
    sw      t1, 0(s0)
    lh      t1, -2042(t0)
    sw      t1, 4(s0)
    li      t0, -2044
    add     t0, s2, t0
    lw      t1, 2047(t0)
    sw      t1, 8(s0)
    lb      t1, 2047(t0)
    sw      t1, 12(s0)

    # Address bits above 13 are ignored
    li      t0, 0x4000
    or      t0, s2, t0
    lw      t1, 8(t0)
    sw      t1, 16(s0)
    li      t0, 0xFFFFC000
    or      t0, s2, t0
    lbu     t1, 13(t0)
    sw      t1, 20(s0)
    li      t0, 0x12340000
    add     t0, s0, t0
    li      t1, 0x600DF00D
    sw      t1, 24(t0)
    addi    s0, s0, 32

    # Fill a 64-byte store area with a pattern
    li      t1, 0xA5A5A5A5
    xor     t1, t1, s1
    li      t2, 16
    mv      t0, s0
fill_loop:
    sw      t1, 0(t0)
    addi    t0, t0, 4
    addi    t2, t2, -1
    bnez    t2, fill_loop

    # Bytes at every offset of a word pair
    li      t1, 0x80
    add     t1, t1, s1
    sb      t1, 0(s0)
    sb      zero, 1(s0)
    li      t1, 0x7F
    sb      t1, 2(s0)
    li      t1, 0x1234FF
    sb      t1, 3(s0)
    li      t1, 0x01
    sb      t1, 5(s0)
    li      t1, -2
    sb      t1, 7(s0)

    # Halfwords, misaligned ones land on their aligned unit
    li      t1, 0x8000
    sh      t1, 8(s0)
    li      t1, 0x12347FFF
    sh      t1, 11(s0)
    li      t1, -1
    sh      t1, 13(s0)
    sh      s1, 22(s0)

    # Words, misaligned ones land on their aligned word
    li      t1, 0x11223344
    sw      t1, 25(s0)
    li      t1, 0x55667788
    sw      t1, 30(s0)
    li      t1, 0x99AABBCC
    sw      t1, 35(s0)

    # Loads right behind stores to the same word
    li      t1, 0x5A
    sb      t1, 41(s0)
    lw      t2, 40(s0)
    sw      t2, 64(s0)
    li      t1, 0xC3D2
    sh      t1, 46(s0)
    lbu     t2, 47(s0)
    lb      t3, 46(s0)
    sw      t2, 68(s0)
    sw      t3, 72(s0)
    li      t1, 0x8765FEDC
    sw      t1, 48(s0)
    lh      t2, 50(s0)
    lhu     t3, 48(s0)
    add     t2, t2, t3
    sw      t2, 76(s0)

    # Loaded value used at once as an address
    la      t0, pointer
    lw      t1, 0(t0)
    add     t1, t1, s2
    lw      t2, 4(t1)
    lbu     t3, 0(t1)
    add     t2, t2, t3
    sw      t2, 80(s0)

    ecall

# Thirty-two bytes per thread
.data 0x0400
table:
    .byte   0x80, 0x7F, 0xFF, 0x00, 0x01, 0xFE, 0x81, 0x7E
    .half   0x8000, 0x7FFF, 0xFFFF, 0x0001
    .word   0x12345678, 0x89ABCDEF, 0xFFFF8000, 0x00007FFF
    .byte   0x00, 0xFF, 0x80, 0x7F, 0xC0, 0x3F, 0x40, 0xBF
    .half   0x7FFF, 0x8000, 0x0000, 0xFFFE
    .word   0xCAFEF00D, 0x01020304, 0x80808080, 0x7F7F7F7F
    .byte   0xAA, 0x55, 0xF0, 0x0F, 0x80, 0x80, 0x7F, 0x7F
    .half   0x8001, 0x7FFE, 0x00FF, 0xFF00
    .word   0xDEADBEEF, 0xFFFFFFFF, 0x00000000, 0x80000000
    .byte   0x11, 0x92, 0x34, 0xF6, 0x58, 0xBA, 0x7C, 0xDE
    .half   0xFF80, 0x007F, 0x8080, 0x7F7F
    .word   0x0BADC0DE, 0xFEDCBA98, 0x7FFFFFFF, 0x00000001
pointer:
    .word   2

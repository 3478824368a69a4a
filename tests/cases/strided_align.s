# Strided loads and stores at every alignment

.thread 0 wrap_main
.thread 1 main_1
.thread 2 main_2
.thread 3 main_3

# Fill a1 words at a0 with a scrambled count seeded by a2
fill:
    li      t0, 0x9E3779B1
fill_loop:
    mul     t1, a2, t0
    srli    t2, t1, 15
    xor     t1, t1, t2
    sw      t1, 0(a0)
    addi    a0, a0, 4
    addi    a2, a2, 1
    addi    a1, a1, -1
    bnez    a1, fill_loop
    ret

# Fill the thread's 1 KB source at s0, results go to s0 + 0x400 onwards
prologue:
    mv      s11, ra
    li      t0, 0xFF
    csrw    mrowmask, t0
    mv      a0, s0
    li      a1, 256
    csrr    a2, mhartid
    slli    a2, a2, 12
    jal     fill
    li      s2, 32
    addi    s3, s0, 0x400
    mv      ra, s11
    ret

# Thread 0: rows that run past 0x3FFF and continue at 0x0000
wrap_main:
    li      s0, 0x0000
    jal     prologue
    li      a0, 0x3F00
    li      a1, 64
    li      a2, 0x777
    jal     fill

    # Base 0x3FE3, pitch 40: the first row crosses the top of the scratchpad
    li      t1, 0x3FE3
    li      t2, 40
    mld     m0, (t1), t2
    mst     m0, (s3), s2
    addi    s3, s3, 0x100

    # Base 0x001F, pitch -40: the rows after the first wrap to the top
    li      t1, 0x001F
    li      t2, -40
    mld     m1, (t1), t2
    mst     m1, (s3), s2
    addi    s3, s3, 0x100

    # Store at 0x3FE8, pitch 96: row 0 crosses the top, the others land from 0x0048
    li      t1, 0x3FE8
    li      t2, 96
    mst     m1, (t1), t2

    # Store at 0x3F01, pitch 25: rows overlap and the later row wins
    li      t1, 0x3F01
    li      t2, 25
    mst     m0, (t1), t2
    j       finish

# Thread 1: alignments 1, 7, 8 with pitches 32, 0, 96
main_1:
    li      s0, 0x0C00
    jal     prologue
    addi    t1, s0, 1
    mld     m0, (t1), s2
    mst     m0, (s3), s2
    addi    s3, s3, 0x100
    addi    t1, s0, 0x107
    mld     m1, (t1), zero
    mst     m1, (s3), s2
    addi    s3, s3, 0x100
    addi    t1, s0, 8
    li      t2, 96
    mld     m2, (t1), t2
    mst     m2, (s3), s2

    # Stores: alignment 1 pitch 40, 31 pitch 0, 0 pitch 96
    addi    t1, s0, 0x701
    li      t2, 40
    mst     m2, (t1), t2
    addi    t1, s0, 0x7FF
    addi    t1, t1, 0x80
    mst     m0, (t1), zero
    addi    t1, s0, 0x7FF
    addi    t1, t1, 0xC1
    li      t2, 96
    mst     m1, (t1), t2
    j       finish

# Thread 2: alignments 31, 3, 0 with pitches 64, -96, 40
main_2:
    li      s0, 0x1800
    jal     prologue
    addi    t1, s0, 31
    li      t2, 64
    mld     m0, (t1), t2
    mst     m0, (s3), s2
    addi    s3, s3, 0x100
    addi    t1, s0, 0x3E3
    li      t2, -96
    mld     m1, (t1), t2
    mst     m1, (s3), s2
    addi    s3, s3, 0x100
    li      t2, 40
    mld     m2, (s0), t2
    mst     m2, (s3), s2

    # Stores: alignment 8 pitch 32, 3 pitch -40, 7 pitch 64
    addi    t1, s0, 0x708
    mst     m1, (t1), s2
    addi    t1, s0, 0x7FF
    addi    t1, t1, 0x134
    li      t2, -40
    mst     m0, (t1), t2
    addi    t1, s0, 0x7FF
    addi    t1, t1, 0x168
    li      t2, 64
    mst     m2, (t1), t2
    j       finish

# Thread 3: alignments 7, 1, 8 with pitches 96, -40, 64
main_3:
    li      s0, 0x2400
    jal     prologue
    addi    t1, s0, 7
    li      t2, 96
    mld     m0, (t1), t2
    mst     m0, (s3), s2
    addi    s3, s3, 0x100
    addi    t1, s0, 0x3C1
    li      t2, -40
    mld     m1, (t1), t2
    mst     m1, (s3), s2
    addi    s3, s3, 0x100
    addi    t1, s0, 0x108
    li      t2, 64
    mld     m2, (t1), t2
    mst     m2, (s3), s2

    # Stores: alignment 1 pitch 40, 31 pitch 64, 0 pitch -56
    addi    t1, s0, 0x701
    li      t2, 40
    mst     m1, (t1), t2
    addi    t1, s0, 0x7FF
    addi    t1, t1, 0x040
    li      t2, 64
    mst     m2, (t1), t2
    addi    t1, s0, 0x7FF
    addi    t1, t1, 0x3E1
    li      t2, -56
    mst     m0, (t1), t2

finish:
    fence
    ecall

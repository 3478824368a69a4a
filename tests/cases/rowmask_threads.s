# Row masks from four threads at once

# Every thread runs this program on its own 4 KB quarter of the scratchpad,
# with its own masks, so that operations from different threads reach the
# lanes back to back, each with a mask of its own. Each thread keeps eight
# masks in s4 to s11, writes one before every matrix operation, and moves to
# eight new masks after each of three rounds. Inputs fill the first 1 KB of
# the quarter, and results are stored from offset 0x400.

.thread 0 main
.thread 1 main
.thread 2 main
.thread 3 main

# Fill 1 KB at a0 with pseudo-random words seeded by a1
fill:
    li      t0, 1103515245
    li      t3, 12345
    li      t1, 256
fill_loop:
    mul     a1, a1, t0
    add     a1, a1, t3
    srli    t2, a1, 11
    xor     t2, t2, a1
    sw      t2, 0(a0)
    addi    a0, a0, 4
    addi    t1, t1, -1
    bnez    t1, fill_loop
    ret

# Next mask, s3 = 5 * s3 + 59 mod 256
next_mask:
    slli    t5, s3, 2
    add     s3, s3, t5
    addi    s3, s3, 59
    andi    s3, s3, 0xFF
    ret

# Eight new masks in s4 to s11
new_masks:
    mv      s2, ra
    jal     next_mask
    mv      s4, s3
    jal     next_mask
    mv      s5, s3
    jal     next_mask
    mv      s6, s3
    jal     next_mask
    mv      s7, s3
    jal     next_mask
    mv      s8, s3
    jal     next_mask
    mv      s9, s3
    jal     next_mask
    mv      s10, s3
    jal     next_mask
    mv      s11, s3
    mv      ra, s2
    ret

main:
    # A case that ran before may have left the mask set
    li      t0, 0xFF
    csrw    mrowmask, t0
    csrr    a2, mhartid
    slli    s0, a2, 12
    li      t0, 0x35
    mul     s3, a2, t0
    addi    s3, s3, 0x17
    li      t0, 0x9E37
    mul     a1, a2, t0
    addi    a1, a1, 0x51
    mv      a0, s0
    jal     fill

    # Sources and every destination whole, under the reset mask
    li      t0, 32
    mld     m0, (s0), t0
    addi    t1, s0, 0x10D
    li      t0, 36
    mld     m1, (t1), t0
    addi    t1, s0, 0x3E1
    li      t0, -44
    mld     m2, (t1), t0
    mmov.b  m3, m2
    mmov.b  m4, m0
    mmov.b  m5, m1
    mmov.b  m6, m2
    mmov.b  m7, m0
    maccz

    # Three rounds of operations, a new mask before each
    li      s1, 3
round:
    jal     new_masks
    csrw    mrowmask, s4
    madd.b  m3, m0, m1
    csrw    mrowmask, s5
    msub.h  m4, m1, m2
    csrw    mrowmask, s6
    mdot.b  m0, m1, 3
    csrw    mrowmask, s7
    mmac.h  m5, m0, m2
    csrw    mrowmask, s8
    mdot.h  m2, m1, 4
    csrw    mrowmask, s9
    mmaxu.b m6, m1, m2
    csrw    mrowmask, s10
    mmin.h  m3, m3, m0
    csrw    mrowmask, s11
    mdot.b  m1, m0, 7
    csrw    mrowmask, s4
    msrl.b  m6, m6, s1
    csrw    mrowmask, s5
    maccmv  m7, 1
    csrw    mrowmask, s6
    maccmv  m7, 5
    csrw    mrowmask, s7
    addi    t1, s0, 0x233
    li      t0, 28
    mld     m4, (t1), t0
    addi    s1, s1, -1
    bnez    s1, round

    # Store every result whole, and leave the reset mask to the next case
    li      t0, 0xFF
    csrw    mrowmask, t0
    li      t0, 32
    addi    t1, s0, 0x400
    mst     m3, (t1), t0
    addi    t1, t1, 0x100
    mst     m4, (t1), t0
    addi    t1, t1, 0x100
    mst     m5, (t1), t0
    addi    t1, t1, 0x100
    mst     m6, (t1), t0
    addi    t1, t1, 0x100
    mst     m7, (t1), t0
    maccmv  m3, 0
    addi    t1, t1, 0x100
    mst     m3, (t1), t0

    fence
    ecall

# Row masks on int16 operations

# Threads 2 and 3 run the same program on their own 8 KB half of the
# scratchpad, each with its own sequence of row masks. A new mask is written
# before every matrix operation, loads and row moves included. Inputs fill
# the first 1 KB of the half, and each result register is stored in a
# 256-byte block from offset 0x400.

.thread 2 main0
.thread 3 main1

main0:
    li      s0, 0x0000
    li      a1, 0x2468
    li      s3, 0x91
    j       body

main1:
    li      s0, 0x2000
    li      a1, 0x7E57
    li      s3, 0x0E
    j       body

# Fill 1 KB at a0 with pseudo-random words seeded by a1
fill:
    li      t0, 1103515245
    li      t3, 12345
    li      t1, 256
fill_loop:
    mul     a1, a1, t0
    add     a1, a1, t3
    srli    t2, a1, 13
    xor     t2, t2, a1
    sw      t2, 0(a0)
    addi    a0, a0, 4
    addi    t1, t1, -1
    bnez    t1, fill_loop
    ret

# Next row mask, s3 = 5 * s3 + 59 mod 256, which visits every value
next_mask:
    slli    t5, s3, 2
    add     s3, s3, t5
    addi    s3, s3, 59
    andi    s3, s3, 0xFF
    csrw    mrowmask, s3
    ret

body:
    # A case that ran before may have left the mask set
    li      t0, 0xFF
    csrw    mrowmask, t0
    mv      a0, s0
    jal     fill

    # Sources and every destination whole, under the reset mask
    li      t0, 32
    mld     m0, (s0), t0
    addi    t1, s0, 0x107
    li      t0, 40
    mld     m1, (t1), t0
    addi    t1, s0, 0x3C3
    li      t0, -36
    mld     m2, (t1), t0
    mmov.h  m3, m2
    mmov.h  m4, m1
    mmov.h  m5, m0
    mmov.h  m6, m2
    mmov.h  m7, m1

    # Masked loads over registers that already hold data
    jal     next_mask
    addi    t1, s0, 0x211
    li      t0, 24
    mld     m3, (t1), t0
    jal     next_mask
    addi    t1, s0, 0x2F0
    li      t0, -20
    mld     m7, (t1), t0

    # Masked elementwise operations, each on a new mask
    jal     next_mask
    madd.h  m4, m0, m1
    jal     next_mask
    msub.h  m5, m1, m2
    jal     next_mask
    mmax.h  m6, m0, m2
    jal     next_mask
    mminu.h m6, m1, m3
    jal     next_mask
    mmov.h  m3, m0
    li      t2, 11
    jal     next_mask
    msll.h  m7, m1, t2
    jal     next_mask
    msrl.h  m5, m2, t2

    # Masked multiply-accumulate, twice on the same destination
    jal     next_mask
    mmac.h  m4, m0, m2
    jal     next_mask
    mmac.h  m4, m1, m1

    # Masked dot products, and masked row moves of the accumulator
    li      t0, 0xFF
    csrw    mrowmask, t0
    maccz
    jal     next_mask
    mdot.h  m0, m1, 6
    jal     next_mask
    mdot.h  m2, m0, 1
    jal     next_mask
    mdot.h  m1, m2, 7
    jal     next_mask
    maccmv  m6, 0
    jal     next_mask
    maccmv  m6, 3
    jal     next_mask
    maccmv  m6, 6
    jal     next_mask
    maccmv  m5, 1
    jal     next_mask
    maccmv  m5, 4

    # Store every result whole
    li      s1, 32
    addi    s2, s0, 0x400
    mst     m3, (s2), s1
    addi    s2, s2, 0x100
    mst     m4, (s2), s1
    addi    s2, s2, 0x100
    mst     m5, (s2), s1
    addi    s2, s2, 0x100
    mst     m6, (s2), s1
    addi    s2, s2, 0x100
    mst     m7, (s2), s1

    # Leave the reset mask to the next case
    li      t0, 0xFF
    csrw    mrowmask, t0
    fence
    ecall

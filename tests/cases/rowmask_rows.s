# Row masks by row, on both widths and from every thread

# Every thread steps through the sixteen masks of the table below: each
# single-row mask, 0x00, 0xFF and six others. Under each mask it runs an int8
# block and an int16 block, and each block masks a load, an elementwise
# operation, a shift, a multiply-accumulate, a dot product and four
# accumulator row moves. The destinations are copied from source registers
# under 0xFF before every block, and the accumulators are nonzero from the
# start, so a masked row that is written or adds a partial sum changes the
# result. Each block's destinations are added into m7 under 0xFF, which keeps
# the stored image small. Thread t starts at entry 4t of the table, so the
# threads' operations reach the lanes with different masks.
#
# Every thread works in its own 4 KB quarter of the scratchpad: inputs fill
# the first 512 bytes and results are stored from offset 0x400.

.equ MASKS, 16

.thread 0 main
.thread 1 main
.thread 2 main
.thread 3 main

# Fill 512 bytes at a0 with pseudo-random words seeded by a1
fill:
    li      t0, 1103515245
    li      t3, 12345
    li      t1, 128
fill_loop:
    mul     a1, a1, t0
    add     a1, a1, t3
    srli    t2, a1, 12
    xor     t2, t2, a1
    sw      t2, 0(a0)
    addi    a0, a0, 4
    addi    t1, t1, -1
    bnez    t1, fill_loop
    ret

main:
    # A case that ran before may have left the mask set
    li      s5, 0xFF
    csrw    mrowmask, s5
    csrr    a2, mhartid
    slli    s0, a2, 12
    li      t0, 0x7F4A
    mul     a1, a2, t0
    addi    a1, a1, 0x3D
    mv      a0, s0
    jal     fill

    # Sources and the running sum, whole
    li      t0, 32
    mld     m0, (s0), t0
    addi    t1, s0, 0x107
    li      t0, 36
    mld     m1, (t1), t0
    addi    t1, s0, 0x1D0
    li      t0, -28
    mld     m2, (t1), t0
    mmov.b  m7, m1

    # maccz is not masked, and a dot product under 0xFF leaves every accumulator nonzero
    csrw    mrowmask, zero
    maccz
    csrw    mrowmask, s5
    mdot.h  m2, m1, 3

    la      s3, masks
    slli    s2, a2, 2
    li      s1, MASKS
    li      s6, 3
    li      s7, 5
    li      s8, 24
    li      s9, -20

step:
    # Next mask of the table
    add     t0, s3, s2
    lbu     s4, 0(t0)
    addi    s2, s2, 1
    andi    s2, s2, MASKS - 1

    # int8 block on fresh destinations
    csrw    mrowmask, s5
    mmov.b  m3, m2
    mmov.b  m4, m1
    csrw    mrowmask, s4
    slli    t1, s1, 3
    add     t1, t1, s1
    add     t1, t1, s0
    mld     m3, (t1), s8
    madd.b  m3, m3, m1
    msll.b  m3, m3, s6
    mmac.b  m3, m0, m1
    mdot.b  m0, m2, 5
    maccmv  m4, 0
    maccmv  m4, 2
    maccmv  m4, 5
    maccmv  m4, 7
    csrw    mrowmask, s5
    madd.h  m7, m7, m3
    madd.h  m7, m7, m4

    # int16 block on fresh destinations
    mmov.h  m3, m1
    mmov.h  m4, m0
    csrw    mrowmask, s4
    addi    t1, s0, 0x1E0
    slli    t2, s1, 3
    sub     t1, t1, t2
    mld     m3, (t1), s9
    msub.h  m3, m3, m2
    msra.h  m3, m3, s7
    mmac.h  m3, m1, m2
    mdot.h  m1, m0, 6
    maccmv  m4, 1
    maccmv  m4, 3
    maccmv  m4, 4
    maccmv  m4, 6
    csrw    mrowmask, s5
    madd.h  m7, m7, m4
    madd.h  m7, m7, m3

    addi    s1, s1, -1
    bnez    s1, step

    # Accumulators into row 0 of a copy of m0
    mmov.b  m5, m0
    maccmv  m5, 0

    # mst is not masked, so the stores run under 0x00
    csrw    mrowmask, zero
    li      t0, 32
    addi    t1, s0, 0x400
    mst     m7, (t1), t0
    addi    t1, t1, 0x100
    mst     m3, (t1), t0
    addi    t1, t1, 0x100
    mst     m4, (t1), t0
    addi    t1, t1, 0x100
    mst     m5, (t1), t0

    # Leave the reset mask to the next case
    csrw    mrowmask, s5
    fence
    ecall

# Single rows, none, all, then six mixed masks
.data 0x0F80
masks:
    .byte   0x01, 0x02, 0x04, 0x08, 0x10, 0x20, 0x40, 0x80
    .byte   0x00, 0xFF, 0x55, 0xAA, 0x0F, 0xF0, 0x7E, 0x81

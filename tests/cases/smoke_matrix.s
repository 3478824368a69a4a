# Matrix smoke test

# Thread 0 runs every operation on int8 data, thread 1 on int16 data.
# Each thread owns an 8 KB half of the scratchpad: inputs in the first
# 1 KB, one 256-byte result block per operation from offset 0x400.

.thread 0 int8_main
.thread 1 int16_main

# Fill 1 KB at a0 with pseudo-random words seeded by a1
fill:
    li      t0, 1103515245
    li      t3, 12345
    li      t1, 256
fill_loop:
    mul     a1, a1, t0
    add     a1, a1, t3
    srli    t2, a1, 15
    xor     t2, t2, a1
    sw      t2, 0(a0)
    addi    a0, a0, 4
    addi    t1, t1, -1
    bnez    t1, fill_loop
    ret

int8_main:
    li      s0, 0x0000
    mv      a0, s0
    li      a1, 0x1357
    jal     fill

    # Load three sources: aligned, unaligned, negative pitch
    li      t0, 32
    mld     m0, (s0), t0
    addi    t1, s0, 0x105
    li      t0, 40
    mld     m1, (t1), t0
    addi    t1, s0, 0x3C1
    li      t0, -36
    mld     m2, (t1), t0

    # Elementwise operations, each stored contiguously
    li      s1, 32
    addi    s2, s0, 0x400
    madd.b  m3, m0, m1
    mst     m3, (s2), s1
    addi    s2, s2, 0x100
    msub.b  m3, m0, m1
    mst     m3, (s2), s1
    addi    s2, s2, 0x100
    mmin.b  m3, m0, m1
    mst     m3, (s2), s1
    addi    s2, s2, 0x100
    mmax.b  m3, m0, m1
    mst     m3, (s2), s1
    addi    s2, s2, 0x100
    mminu.b m3, m0, m2
    mst     m3, (s2), s1
    addi    s2, s2, 0x100
    mmaxu.b m3, m0, m2
    mst     m3, (s2), s1
    addi    s2, s2, 0x100
    mmov.b  m4, m2
    mst     m4, (s2), s1
    addi    s2, s2, 0x100
    mmov.b  m5, m1
    mmac.b  m5, m0, m2
    mst     m5, (s2), s1

    # Shifts: 11 is taken mod 8
    li      t2, 11
    addi    s2, s2, 0x100
    msll.b  m3, m1, t2
    mst     m3, (s2), s1
    li      t2, 5
    addi    s2, s2, 0x100
    msrl.b  m3, m1, t2
    mst     m3, (s2), s1
    addi    s2, s2, 0x100
    msra.b  m3, m1, t2
    mst     m3, (s2), s1

    # Dot products into the accumulator, moved into two rows of m6
    maccz
    mdot.b  m0, m1, 3
    mdot.b  m2, m0, 7
    mmov.b  m6, m1
    maccmv  m6, 2
    mdot.b  m1, m1, 0
    li      t0, 0x81
    csrw    mrowmask, t0
    maccmv  m6, 5
    maccmv  m6, 7
    addi    s2, s2, 0x100
    mst     m6, (s2), s1

    # Unaligned stores: contiguous, pitch 64, and aligned pitch 96
    li      t0, 0x1003
    add     t1, s0, t0
    mst     m6, (t1), s1
    li      t0, 0x1205
    add     t1, s0, t0
    li      t0, 64
    mst     m5, (t1), t0
    li      t0, 0x1608
    add     t1, s0, t0
    li      t0, 96
    mst     m3, (t1), t0

    # Scalar accesses behind a strided store see its data
    li      t0, 0x1004
    add     t1, s0, t0
    lw      t3, 0(t1)
    sh      t3, 0x7FE(t1)
    lbu     t3, 9(t1)
    sb      t3, 0x7F8(t1)

    fence
    ecall

int16_main:
    li      s0, 0x2000
    mv      a0, s0
    li      a1, 0x2468
    jal     fill

    # Load three sources: aligned, unaligned, negative pitch
    li      t0, 32
    mld     m0, (s0), t0
    addi    t1, s0, 0x10B
    li      t0, 33
    mld     m1, (t1), t0
    addi    t1, s0, 0x3D7
    li      t0, -40
    mld     m2, (t1), t0

    # Give the masked destinations defined rows first
    mmov.h  m3, m2
    mmov.h  m7, m1

    # Masked rows only matter in the row-mask revision
    li      t0, 0x5A
    csrw    mrowmask, t0
    li      s1, 32
    addi    s2, s0, 0x400
    madd.h  m3, m0, m1
    mst     m3, (s2), s1
    csrwi   mrowmask, 0x1F
    addi    s2, s2, 0x100
    msub.h  m3, m0, m1
    mst     m3, (s2), s1
    li      t0, 0xFF
    csrw    mrowmask, t0
    addi    s2, s2, 0x100
    mmin.h  m3, m0, m1
    mst     m3, (s2), s1
    addi    s2, s2, 0x100
    mmax.h  m3, m0, m1
    mst     m3, (s2), s1
    addi    s2, s2, 0x100
    mminu.h m3, m0, m2
    mst     m3, (s2), s1
    addi    s2, s2, 0x100
    mmaxu.h m3, m0, m2
    mst     m3, (s2), s1
    addi    s2, s2, 0x100
    mmov.h  m4, m2
    mst     m4, (s2), s1
    addi    s2, s2, 0x100
    mmov.h  m5, m1
    mmac.h  m5, m0, m2
    mst     m5, (s2), s1

    # Shifts: 21 is taken mod 16
    li      t2, 21
    addi    s2, s2, 0x100
    msll.h  m3, m1, t2
    mst     m3, (s2), s1
    li      t2, 13
    addi    s2, s2, 0x100
    msrl.h  m3, m1, t2
    mst     m3, (s2), s1
    addi    s2, s2, 0x100
    msra.h  m3, m1, t2
    mst     m3, (s2), s1

    # Dot products with a partial row mask
    maccz
    li      t0, 0x3C
    csrw    mrowmask, t0
    mdot.h  m0, m1, 6
    csrwi   mrowmask, 0x1F
    mdot.h  m2, m2, 1
    li      t0, 0xFF
    csrw    mrowmask, t0
    mmov.h  m6, m0
    csrwi   mrowmask, 0x1F
    maccmv  m6, 0
    maccmv  m6, 6
    addi    s2, s2, 0x100
    mst     m6, (s2), s1

    # Masked load: in the row-mask revision rows 4 to 7 keep m1's data
    csrwi   mrowmask, 0x0F
    li      t0, 32
    mld     m7, (s0), t0
    csrwi   mrowmask, 0x1F
    addi    s2, s2, 0x100
    mst     m7, (s2), s1

    # Unaligned stores: contiguous, pitch 64, and negative pitch
    li      t0, 0x1003
    add     t1, s0, t0
    mst     m6, (t1), s1
    li      t0, 0x1205
    add     t1, s0, t0
    li      t0, 64
    mst     m5, (t1), t0
    li      t0, 0x1AF1
    add     t1, s0, t0
    li      t0, -72
    mst     m3, (t1), t0

    fence
    ecall

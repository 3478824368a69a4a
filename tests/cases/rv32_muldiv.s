# Multiply and divide

.equ RESULTS, 0x0800
.equ OPERANDS, 6

.thread 0 start
.thread 1 start
.thread 2 start
.thread 3 start

start:
    # Point s0 at this thread's 2 KB of results and s2 at its operands
    csrr    s1, mhartid
    slli    t0, s1, 11
    li      s0, RESULTS
    add     s0, s0, t0
    la      s2, operands
    slli    t0, s1, 5
    add     s2, s2, t0

    # Every ordered pair, zero divisors and the overflow pair included
    li      s3, 0
pair_outer:
    li      s4, 0
pair_inner:
    slli    t0, s3, 2
    add     t0, t0, s2
    lw      a0, 0(t0)
    slli    t0, s4, 2
    add     t0, t0, s2
    lw      a1, 0(t0)
    jal     muldiv_forms
    addi    s4, s4, 1
    li      t0, OPERANDS
    blt     s4, t0, pair_inner
    addi    s3, s3, 1
    blt     s3, t0, pair_outer

    # Quotient used in the next instruction, product used by a divide
    li      a0, 1000003
    add     a0, a0, s1
    li      a1, 7
    li      t2, 12
chain_loop:
    mul     t1, a0, a1
    divu    a0, t1, a1
    rem     t3, t1, a0
    add     a0, a0, t3
    mulhu   t3, t1, t1
    xor     a0, a0, t3
    addi    a1, a1, 2
    addi    t2, t2, -1
    bnez    t2, chain_loop
    sw      a0, 0(s0)
    sw      t1, 4(s0)

    # Divides back to back, each result consumed at once
    li      t1, -1000000
    li      t3, 3
    div     t4, t1, t3
    div     t5, t4, t3
    remu    t6, t5, t3
    divu    t4, t1, t6
    rem     t5, t4, t1
    sw      t4, 8(s0)
    sw      t5, 12(s0)
    sw      t6, 16(s0)

    # Results written to x0 are dropped
    mul     zero, t1, t3
    div     zero, t1, t3
    sw      zero, 20(s0)

    ecall

# Eight results of a0 and a1 at s0
muldiv_forms:
    mul     t1, a0, a1
    sw      t1, 0(s0)
    mulh    t1, a0, a1
    sw      t1, 4(s0)
    mulhsu  t1, a0, a1
    sw      t1, 8(s0)
    mulhu   t1, a0, a1
    sw      t1, 12(s0)
    div     t1, a0, a1
    sw      t1, 16(s0)
    divu    t1, a0, a1
    sw      t1, 20(s0)
    rem     t1, a0, a1
    sw      t1, 24(s0)
    remu    t1, a0, a1
    sw      t1, 28(s0)
    addi    s0, s0, 32
    ret

# Eight words per thread, six used
.data 0x0400
operands:
    .word   0x00000000, 0xFFFFFFFF, 0x80000000, 0x7FFFFFFF, 0x12345678, 0xFFFFFFB3, 0, 0
    .word   0x80000000, 0xFFFFFFFF, 0x00000001, 0x00000000, 0xFFFFFFFD, 0x00000007, 0, 0
    .word   0xDEADBEEF, 0x00010000, 0x0000FFFF, 0x80000001, 0x00000000, 0xC0000000, 0, 0
    .word   0x7FFFFFFF, 0x00000002, 0xFFFFFFFE, 0x00000000, 0x55555555, 0xFFFF0001, 0, 0

# Integer ALU operations

.equ RESULTS, 0x0800
.equ OPERANDS, 6

.thread 0 start
.thread 1 start
.thread 2 start
.thread 3 start

start:
    # Point s0 at this thread's results and s2 at its operands
    csrr    s1, mhartid
    slli    t0, s1, 11
    li      s0, RESULTS
    add     s0, s0, t0
    la      s2, operands
    slli    t0, s1, 5
    add     s2, s2, t0

    # Register forms on every ordered pair of operands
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
    jal     register_forms
    addi    s4, s4, 1
    li      t0, OPERANDS
    blt     s4, t0, pair_inner
    addi    s3, s3, 1
    blt     s3, t0, pair_outer

    # Immediate forms on every operand
    li      s3, 0
single_loop:
    slli    t0, s3, 2
    add     t0, t0, s2
    lw      a0, 0(t0)
    jal     immediate_forms
    addi    s3, s3, 1
    li      t0, OPERANDS
    blt     s3, t0, single_loop

    # Upper immediates
    lui     t1, 0x00000
    sw      t1, 0(s0)
    lui     t1, 0xFFFFF
    sw      t1, 4(s0)
    lui     t1, 0x80000
    sw      t1, 8(s0)
    lui     t1, 0x12345
    addi    t1, t1, -1
    sw      t1, 12(s0)
    auipc   t1, 0
    sw      t1, 16(s0)
    auipc   t1, 0xFFFFF
    sw      t1, 20(s0)
    auipc   t1, 0x00001
    sw      t1, 24(s0)

    # Writes to x0 are dropped
    li      t1, 0x55
    addi    zero, t1, 1
    lui     zero, 0x12345
    add     t1, zero, zero
    sw      t1, 28(s0)
    sw      zero, 32(s0)

    # Back-to-back dependent results
    mv      t1, s1
    addi    t1, t1, 7
    slli    t1, t1, 3
    xor     t1, t1, s1
    sub     t1, zero, t1
    srai    t1, t1, 1
    sltu    t2, zero, t1
    add     t1, t1, t2
    sw      t1, 36(s0)

    ecall

# Ten results of a0 op a1 at s0
register_forms:
    add     t1, a0, a1
    sw      t1, 0(s0)
    sub     t1, a0, a1
    sw      t1, 4(s0)
    sll     t1, a0, a1
    sw      t1, 8(s0)
    slt     t1, a0, a1
    sw      t1, 12(s0)
    sltu    t1, a0, a1
    sw      t1, 16(s0)
    xor     t1, a0, a1
    sw      t1, 20(s0)
    srl     t1, a0, a1
    sw      t1, 24(s0)
    sra     t1, a0, a1
    sw      t1, 28(s0)
    or      t1, a0, a1
    sw      t1, 32(s0)
    and     t1, a0, a1
    sw      t1, 36(s0)
    addi    s0, s0, 40
    ret

# Nineteen results of a0 with immediates at s0
immediate_forms:
    addi    t1, a0, 2047
    sw      t1, 0(s0)
    addi    t1, a0, -2048
    sw      t1, 4(s0)
    slti    t1, a0, -1
    sw      t1, 8(s0)
    slti    t1, a0, 1
    sw      t1, 12(s0)
    sltiu   t1, a0, -1
    sw      t1, 16(s0)
    sltiu   t1, a0, 1
    sw      t1, 20(s0)
    xori    t1, a0, -1
    sw      t1, 24(s0)
    xori    t1, a0, 0x555
    sw      t1, 28(s0)
    ori     t1, a0, -2048
    sw      t1, 32(s0)
    ori     t1, a0, 0x0F0
    sw      t1, 36(s0)
    andi    t1, a0, -16
    sw      t1, 40(s0)
    andi    t1, a0, 0x7FF
    sw      t1, 44(s0)
    slli    t1, a0, 0
    sw      t1, 48(s0)
    slli    t1, a0, 1
    sw      t1, 52(s0)
    slli    t1, a0, 31
    sw      t1, 56(s0)
    srli    t1, a0, 1
    sw      t1, 60(s0)
    srli    t1, a0, 31
    sw      t1, 64(s0)
    srai    t1, a0, 1
    sw      t1, 68(s0)
    srai    t1, a0, 31
    sw      t1, 72(s0)
    addi    s0, s0, 76
    ret

# Eight words per thread, six used. Shift amounts are their low five bits.
.data 0x0400
operands:
    .word   0x00000000, 0xFFFFFFFF, 0x80000000, 0x7FFFFFFF, 0x12345678, 0xFFFFFFB3, 0, 0
    .word   0x00000001, 0x0000001F, 0x80000000, 0x7FFFFFFF, 0x00000020, 0xFFFFFFE0, 0, 0
    .word   0xDEADBEEF, 0x00000021, 0x80000001, 0xFFFFFFFE, 0x00000000, 0x00000800, 0, 0
    .word   0x0F0F0F0F, 0xF0F0F0F0, 0x7FFFFFFF, 0xFFFFF800, 0x000007FF, 0x00000010, 0, 0

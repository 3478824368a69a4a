# Integer ALU operations

.equ RESULTS, 0x0800
.equ OPERANDS, 6
.equ REGISTERS, 0x2800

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

    # Give every register a value of its own thread, then store it through both read ports
    csrr    x31, mhartid
    slli    x31, x31, 8
    li      x30, REGISTERS
    add     x31, x31, x30
    addi    x1, x31, 1
    addi    x2, x31, 2
    addi    x3, x31, 3
    addi    x4, x31, 4
    addi    x5, x31, 5
    addi    x6, x31, 6
    addi    x7, x31, 7
    addi    x8, x31, 8
    addi    x9, x31, 9
    addi    x10, x31, 10
    addi    x11, x31, 11
    addi    x12, x31, 12
    addi    x13, x31, 13
    addi    x14, x31, 14
    addi    x15, x31, 15
    addi    x16, x31, 16
    addi    x17, x31, 17
    addi    x18, x31, 18
    addi    x19, x31, 19
    addi    x20, x31, 20
    addi    x21, x31, 21
    addi    x22, x31, 22
    addi    x23, x31, 23
    addi    x24, x31, 24
    addi    x25, x31, 25
    addi    x26, x31, 26
    addi    x27, x31, 27
    addi    x28, x31, 28
    addi    x29, x31, 29
    addi    x30, x31, 30
    sw      zero, 0(x31)
    sw      x1, 4(x31)
    sw      x2, 8(x31)
    sw      x3, 12(x31)
    sw      x4, 16(x31)
    sw      x5, 20(x31)
    sw      x6, 24(x31)
    sw      x7, 28(x31)
    sw      x8, 32(x31)
    sw      x9, 36(x31)
    sw      x10, 40(x31)
    sw      x11, 44(x31)
    sw      x12, 48(x31)
    sw      x13, 52(x31)
    sw      x14, 56(x31)
    sw      x15, 60(x31)
    sw      x16, 64(x31)
    sw      x17, 68(x31)
    sw      x18, 72(x31)
    sw      x19, 76(x31)
    sw      x20, 80(x31)
    sw      x21, 84(x31)
    sw      x22, 88(x31)
    sw      x23, 92(x31)
    sw      x24, 96(x31)
    sw      x25, 100(x31)
    sw      x26, 104(x31)
    sw      x27, 108(x31)
    sw      x28, 112(x31)
    sw      x29, 116(x31)
    sw      x30, 120(x31)
    sw      x31, 124(x31)
    xori    x1, x1, -1
    xori    x2, x2, -1
    xori    x3, x3, -1
    xori    x4, x4, -1
    xori    x5, x5, -1
    xori    x6, x6, -1
    xori    x7, x7, -1
    xori    x8, x8, -1
    xori    x9, x9, -1
    xori    x10, x10, -1
    xori    x11, x11, -1
    xori    x12, x12, -1
    xori    x13, x13, -1
    xori    x14, x14, -1
    xori    x15, x15, -1
    xori    x16, x16, -1
    xori    x17, x17, -1
    xori    x18, x18, -1
    xori    x19, x19, -1
    xori    x20, x20, -1
    xori    x21, x21, -1
    xori    x22, x22, -1
    xori    x23, x23, -1
    xori    x24, x24, -1
    xori    x25, x25, -1
    xori    x26, x26, -1
    xori    x27, x27, -1
    xori    x28, x28, -1
    xori    x29, x29, -1
    xori    x30, x30, -1
    sw      x1, 132(x31)
    sw      x2, 136(x31)
    sw      x3, 140(x31)
    sw      x4, 144(x31)
    sw      x5, 148(x31)
    sw      x6, 152(x31)
    sw      x7, 156(x31)
    sw      x8, 160(x31)
    sw      x9, 164(x31)
    sw      x10, 168(x31)
    sw      x11, 172(x31)
    sw      x12, 176(x31)
    sw      x13, 180(x31)
    sw      x14, 184(x31)
    sw      x15, 188(x31)
    sw      x16, 192(x31)
    sw      x17, 196(x31)
    sw      x18, 200(x31)
    sw      x19, 204(x31)
    sw      x20, 208(x31)
    sw      x21, 212(x31)
    sw      x22, 216(x31)
    sw      x23, 220(x31)
    sw      x24, 224(x31)
    sw      x25, 228(x31)
    sw      x26, 232(x31)
    sw      x27, 236(x31)
    sw      x28, 240(x31)
    sw      x29, 244(x31)
    sw      x30, 248(x31)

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

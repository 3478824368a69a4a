# Scalar smoke test

.equ RESULTS, 0x0400

.thread 0 start
.thread 1 start
.thread 2 start
.thread 3 start

start:
    # Point s0 at this thread's 256-byte result block
    csrr    s1, mhartid
    slli    s0, s1, 8
    li      t0, RESULTS
    add     s0, s0, t0

    # Add, subtract and logic
    li      a0, 0x12345678
    li      a1, -77
    add     t1, a0, a1
    sw      t1, 0(s0)
    sub     t1, a1, a0
    sw      t1, 4(s0)
    xor     t1, a0, a1
    sw      t1, 8(s0)
    or      t1, a0, a1
    sw      t1, 12(s0)
    and     t1, a0, a1
    sw      t1, 16(s0)
    slt     t1, a1, a0
    sltu    t2, a1, a0
    slli    t2, t2, 1
    or      t1, t1, t2
    sw      t1, 20(s0)

    # Shifts by register and immediate
    addi    t2, s1, 3
    sll     t1, a1, t2
    sw      t1, 24(s0)
    srl     t1, a1, t2
    sw      t1, 28(s0)
    sra     t1, a1, t2
    sw      t1, 32(s0)
    srai    t1, a1, 31
    sw      t1, 36(s0)
    lui     t1, 0xFEDCB
    auipc   t2, 0
    sub     t1, t1, t2
    sw      t1, 40(s0)

    # Multiply and divide
    addi    a2, s1, -2
    mul     t1, a0, a1
    sw      t1, 44(s0)
    mulh    t1, a0, a1
    sw      t1, 48(s0)
    mulhu   t1, a0, a1
    sw      t1, 52(s0)
    mulhsu  t1, a1, a0
    sw      t1, 56(s0)
    div     t1, a1, a2
    sw      t1, 60(s0)
    divu    t1, a1, a2
    sw      t1, 64(s0)
    rem     t1, a1, a2
    sw      t1, 68(s0)
    remu    t1, a0, a2
    sw      t1, 72(s0)

    # Division corner cases
    div     t1, a0, zero
    sw      t1, 76(s0)
    remu    t1, a0, zero
    sw      t1, 80(s0)
    li      t2, 0x80000000
    li      t3, -1
    div     t1, t2, t3
    sw      t1, 84(s0)
    rem     t1, t2, t3
    sw      t1, 88(s0)

    # Byte and halfword loads and stores
    la      a3, table
    lb      t1, 1(a3)
    sw      t1, 92(s0)
    lbu     t1, 1(a3)
    sw      t1, 96(s0)
    lh      t1, 2(a3)
    sw      t1, 100(s0)
    lhu     t1, 2(a3)
    sw      t1, 104(s0)
    sb      a0, 108(s0)
    sb      a1, 109(s0)
    sh      a0, 110(s0)
    sh      s1, 112(s0)
    sb      s1, 115(s0)

    # Loop: sum table[0..7] words, branches of every kind
    li      t1, 0
    li      t2, 0
    addi    t4, a3, 4
sum_loop:
    slli    t5, t2, 2
    add     t5, t5, t4
    lw      t6, 0(t5)
    add     t1, t1, t6
    addi    t2, t2, 1
    li      t5, 8
    blt     t2, t5, sum_loop
    sw      t1, 116(s0)

    li      t1, 0
    bge     a1, a0, wrong
    bltu    a0, a1, taken_unsigned
    j       wrong
taken_unsigned:
    bgeu    a0, a1, wrong
    beq     a0, a0, taken_equal
    j       wrong
taken_equal:
    bne     s1, s1, wrong
    bnez    s1, nonzero_thread
    addi    t1, t1, 100
nonzero_thread:
    addi    t1, t1, 1
    jal     ra, subroutine
    addi    t1, t1, 10
    sw      t1, 120(s0)

    # Indirect jump through a computed address
    la      t2, indirect
    jalr    ra, t2, 0
    sw      a4, 124(s0)

    # CSRs: row mask is per thread
    csrr    t1, mrowmask
    sw      t1, 128(s0)
    csrw    mrowmask, s1
    csrsi   mrowmask, 0x10
    csrr    t1, mrowmask
    sw      t1, 132(s0)
    li      t2, 0x1F3
    csrrw   t1, mrowmask, t2
    csrr    t2, mrowmask
    slli    t2, t2, 8
    or      t1, t1, t2
    sw      t1, 136(s0)
    csrr    t1, 0x7C0
    sw      t1, 140(s0)

    fence
    ecall

subroutine:
    addi    t1, t1, 1000
    ret

indirect:
    li      a4, 0xCAFE
    add     a4, a4, s1
    ret

wrong:
    li      t1, 0xBAD
    sw      t1, 252(s0)
    ebreak

.data 0x0200
table:
    .byte   0x11, 0x92, 0x34, 0xF6
    .word   1, 2, 3, 4, 5, 6, 7, -0x100

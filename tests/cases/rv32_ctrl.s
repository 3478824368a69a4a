# Branches, jumps and CSRs

.equ RESULTS, 0x1000

.thread 0 start
.thread 1 start
.thread 2 start
.thread 3 start

start:
    # Point s0 at this thread's 1 KB of results and s2 at its operands
    csrr    s1, mhartid
    slli    t0, s1, 10
    li      s0, RESULTS
    add     s0, s0, t0
    la      s2, operands
    slli    t0, s1, 4
    add     s2, s2, t0

    # Six branch kinds on every ordered pair of four operands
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
    jal     branch_kinds
    sw      a2, 0(s0)
    addi    s0, s0, 4
    addi    s4, s4, 1
    li      t0, 4
    blt     s4, t0, pair_inner
    addi    s3, s3, 1
    blt     s3, t0, pair_outer

    # Comparisons with x0 and branches to the next instruction
    li      a2, 0
    beqz    zero, zero_equal
    ori     a2, a2, 0x1
zero_equal:
    bnez    zero, wrong
    bltz    s1, wrong
    bgez    s1, zero_sign
    ori     a2, a2, 0x2
zero_sign:
    blez    s1, thread_zero
    ori     a2, a2, 0x4
thread_zero:
    bgtz    s1, next_line
next_line:
    beq     a2, a2, always_taken
    ori     a2, a2, 0x8
always_taken:
    sw      a2, 0(s0)

    # A counted loop closed by a backward branch
    li      t1, 0
    addi    t2, s1, 5
count_loop:
    add     t1, t1, t2
    addi    t2, t2, -1
    bnez    t2, count_loop
    sw      t1, 4(s0)

    # Link values of jal and jalr, forward and backward
    jal     ra, forward_target
after_forward:
    sw      ra, 8(s0)
    sw      t1, 12(s0)
    j       skip_backward
backward_target:
    addi    t1, t1, 3
    jr      ra
skip_backward:
    jal     ra, backward_target
    sw      t1, 16(s0)
    la      t3, jump_table
    slli    t4, s1, 2
    add     t3, t3, t4
    lw      t3, 0(t3)
    jalr    t5, t3, 0
    sw      t5, 20(s0)
    sw      t1, 24(s0)

    # jalr clears bit 0 of its target, and a link to x0 is dropped
    la      t3, odd_target
    jalr    zero, t3, 1
    j       wrong
odd_target:
    la      t3, offset_target
    jalr    ra, t3, -8
    sw      t1, 28(s0)
    sw      zero, 32(s0)

    # Every CSR instruction on the row mask, from its reset value
    li      t1, 0xFF
    csrw    mrowmask, t1
    csrrw   t1, mrowmask, s1
    sw      t1, 36(s0)
    li      t2, 0x5A0
    csrrs   t1, mrowmask, t2
    sw      t1, 40(s0)
    li      t2, 0x30
    csrrc   t1, mrowmask, t2
    sw      t1, 44(s0)
    csrrwi  t1, mrowmask, 0x1E
    sw      t1, 48(s0)
    csrrsi  t1, mrowmask, 0x01
    sw      t1, 52(s0)
    csrrci  t1, mrowmask, 0x1C
    sw      t1, 56(s0)
    csrrs   t1, mrowmask, zero
    sw      t1, 60(s0)
    csrrsi  t1, mrowmask, 0
    sw      t1, 64(s0)

    # Thread number, a write to it ignored, and unlisted CSRs reading 0
    csrr    t1, mhartid
    sw      t1, 68(s0)
    li      t2, 7
    csrrw   t1, mhartid, t2
    csrr    t2, mhartid
    slli    t2, t2, 8
    or      t1, t1, t2
    sw      t1, 72(s0)
    li      t2, -1
    csrrw   t1, 0x340, t2
    csrr    t2, 0x340
    or      t1, t1, t2
    csrr    t2, 0x7C0
    or      t1, t1, t2
    csrr    t2, 0xF11
    or      t1, t1, t2
    sw      t1, 76(s0)

    # Cycle counters only steer a branch, since their values differ from the model's
    rdcycle t1
    csrr    t2, mcycle
    csrr    t3, cycle
    bltu    t3, t1, wrong
    sub     t3, t3, t2
    li      t4, 100000
    bgeu    t3, t4, wrong
    fence
    li      t1, 0x600D
    sw      t1, 80(s0)

    # Leave the reset row mask for the next program
    li      t1, 0xFF
    csrw    mrowmask, t1
    ecall

# Bit k of a2 set where branch kind k falls through
branch_kinds:
    li      a2, 0
    bne     a0, a1, skip_bne
    ori     a2, a2, 0x01
skip_bne:
    beq     a0, a1, skip_beq
    ori     a2, a2, 0x02
skip_beq:
    bge     a0, a1, skip_bge
    ori     a2, a2, 0x04
skip_bge:
    blt     a0, a1, skip_blt
    ori     a2, a2, 0x08
skip_blt:
    bgeu    a0, a1, skip_bgeu
    ori     a2, a2, 0x10
skip_bgeu:
    bltu    a0, a1, skip_bltu
    ori     a2, a2, 0x20
skip_bltu:
    ret

forward_target:
    addi    t1, t1, 1
    jr      ra

target_0:
    addi    t1, t1, 10
    jr      t5
target_1:
    addi    t1, t1, 20
    jr      t5
target_2:
    addi    t1, t1, 30
    jr      t5
target_3:
    addi    t1, t1, 40
    jr      t5

    addi    t1, t1, 100
    addi    t1, t1, 200
offset_target:
    addi    t1, t1, 400
    ret

wrong:
    li      t1, 0xBAD
    sw      t1, 84(s0)
    li      t1, 0xFF
    csrw    mrowmask, t1
    ebreak

# Four operands per thread
.data 0x0400
operands:
    .word   0x00000000, 0xFFFFFFFF, 0x80000000, 0x7FFFFFFF
    .word   0x00000001, 0x80000000, 0xFFFFFFFF, 0x00000001
    .word   0x7FFFFFFF, 0x80000000, 0x00000000, 0xFFFFFFFE
    .word   0x12345678, 0x12345679, 0xF0000000, 0x0FFFFFFF
jump_table:
    .word   target_0, target_1, target_2, target_3

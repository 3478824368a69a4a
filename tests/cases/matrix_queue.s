# Matrix queue depth

.equ TURN, 0x0800
.equ RESULTS, 0x1000
.equ MEASURE, 0x3F00

.measure MEASURE, 0x100

.thread 0 main
.thread 1 main
.thread 2 main
.thread 3 main

main:
    li      t0, 0xFF
    csrw    mrowmask, t0
    csrr    s1, mhartid
    li      s2, 32

    # Wait for this thread's turn, so that no other thread's load holds the load/store unit
    li      s3, TURN
wait_turn:
    lw      t0, 0(s3)
    bne     t0, s1, wait_turn

    # Load the second operand and let it settle
    la      t1, input
    slli    t2, s1, 3
    add     t1, t1, t2
    addi    t2, t1, 0x100
    mld     m5, (t2), s2
    fence

    # Time a load and four operations that wait for it. The queue holds all four, so decode never stalls.
    rdcycle t3
    mld     m0, (t1), s2
    madd.b  m1, m0, m5
    msub.h  m2, m0, m5
    mmax.b  m3, m5, m0
    mminu.h m4, m0, m5
    rdcycle t4
    sub     t4, t4, t3
    li      t0, MEASURE
    slli    t2, s1, 2
    add     t0, t0, t2
    sw      t4, 0(t0)
    fence

    # Store the four results in this thread's block
    slli    s0, s1, 10
    li      t0, RESULTS
    add     s0, s0, t0
    mst     m1, (s0), s2
    addi    s0, s0, 0x100
    mst     m2, (s0), s2
    addi    s0, s0, 0x100
    mst     m3, (s0), s2
    addi    s0, s0, 0x100
    mst     m4, (s0), s2
    fence

    # Hand the turn on
    addi    t0, s1, 1
    sw      t0, 0(s3)
    ecall

.data 0x0800
    .word   0

.data 0x0000
input:
    .word   0x52E6B438, 0xF2A74DE4, 0x269E0D37, 0x6513270E, 0xA6A3A450, 0x0C5C7FD0, 0x128B2F33, 0xD23F0824
    .word   0x892F902B, 0x1818E811, 0x5D9DC9F8, 0x9531985D, 0x0ED90475, 0xE8E25D94, 0x81E74EF5, 0x36F675CC
    .word   0x099950D8, 0x1600A35A, 0x6F03675A, 0x6B0D549B, 0x11E20B8F, 0x3D9C1724, 0x1738F7D9, 0x8D116ECE
    .word   0x6CAD4A26, 0x0F21DDB6, 0xD3AC94AF, 0x90C192CF, 0x1FB17C23, 0xF28C105D, 0x39263059, 0xA170B338
    .word   0xA09F76B5, 0x953F48F1, 0xF29D0DA9, 0x0FD630F1, 0x93BD04CF, 0x95E60AF5, 0x658CDA14, 0x0CB1E29C
    .word   0xF9EBDACC, 0x3898D190, 0x0BECD7B0, 0x8E81973E, 0xDBC496CB, 0x2217BEAD, 0x4A23D596, 0x6B4CB242
    .word   0x24EDE6A4, 0x8A6A63EC, 0x1E27A1C0, 0x92276658, 0x4EF8AA38, 0x8F6D0558, 0xD0EDA82F, 0xAE97BA94
    .word   0x2E44158B, 0x1A61DBE2, 0x94E3BF91, 0x923A7369, 0xA38FD547, 0x301850C5, 0x5F557203, 0x18F135D2
    .word   0x8C38FB29, 0xB64CE422, 0x1012F037, 0x907A70C3, 0x0F4205B4, 0x9E7769B1, 0x34B9B5DF, 0x7F150524
    .word   0xAE2EB154, 0x881ED162, 0x6D76B07E, 0xC6F87718, 0x506BF2EF, 0x7731AF10, 0x95E761D1, 0xEC66A787
    .word   0x7403E430, 0x5C90A958, 0x4CBD87AD, 0x3F98E277, 0xCB5C7427, 0x2E05319A, 0xB2F14C94, 0xC7A2EA20
    .word   0x3E7D1BFB, 0x14F4733F, 0x930D6EAF, 0x4CDD2055, 0x86734721, 0x7EBFF206, 0xE00902C7, 0x57EE05CD
    .word   0xBABCED20, 0x72E6CC3A, 0x49B64A08, 0x9BE4BCFC, 0xFAECBD38, 0x12BD4ACE, 0x1E398F10, 0x830E07BC
    .word   0x6B0A18E8, 0x2A3AF4D4, 0xC1D3FCFF, 0x5790F82E, 0x26E87555, 0xEEEACBE2, 0x7D2CAF82, 0x6BF46C69
    .word   0x0A097C97, 0xF646E1F4, 0xAB1031D0, 0x13DEEF86, 0xC3BAEA9E, 0x8EDE0D7A, 0x92B1D3F2, 0xCA02135E
    .word   0xE01F5057, 0xD17F9ACA, 0x5051C1CC, 0x57124242, 0xB1FEE08F, 0x59A54A7B, 0x98289FCD, 0x7F26144B
    .word   0x9474031B, 0xCC011CDD, 0x74C9DF6A, 0x119A72D1, 0xD70820FE, 0x17F5E837, 0xF1D69ED6, 0x451ABD81

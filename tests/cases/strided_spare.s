# Strided stores behind a busy bank

.equ FLAG, 0x0830
.equ HAMMER, 0x2010
.equ INPUT, 0x0000

.thread 0 main
.thread 1 hammer
.thread 2 hammer
.thread 3 hammer

main:
    li      t0, 0xFF
    csrw    mrowmask, t0
    li      s2, 32
    li      s3, 64

    # Load two sources and their sum
    li      t1, INPUT
    mld     m0, (t1), s2
    addi    t1, t1, 0x100
    mld     m1, (t1), s2
    madd.b  m2, m0, m1
    fence

    # Issue three stores back to back. Every row needs bank 2, which the other threads keep busy,
    # so the later stores' rows arrive while the earlier rows still hold the row buffer.
    li      a0, 0x1803
    li      a1, 0x1A03
    li      a2, 0x1C03
    mst     m0, (a0), s3
    mst     m1, (a1), s3
    mst     m2, (a2), s3
    fence

    # Release the other threads
    li      t0, 1
    li      t1, FLAG
    sw      t0, 0(t1)
    ecall

# Store to this thread's word of bank 2 until thread 0 is done
hammer:
    csrr    s1, mhartid
    slli    t0, s1, 6
    li      s0, HAMMER
    add     s0, s0, t0
    li      s4, FLAG
hammer_loop:
    sw      s1, 0(s0)
    sw      s1, 4(s0)
    sw      s1, 0(s0)
    sw      s1, 4(s0)
    sw      s1, 0(s0)
    sw      s1, 4(s0)
    sw      s1, 0(s0)
    sw      s1, 4(s0)
    sw      s1, 0(s0)
    sw      s1, 4(s0)
    sw      s1, 0(s0)
    sw      s1, 4(s0)
    sw      s1, 0(s0)
    sw      s1, 4(s0)
    sw      s1, 0(s0)
    sw      s1, 4(s0)
    sw      s1, 0(s0)
    sw      s1, 4(s0)
    sw      s1, 0(s0)
    sw      s1, 4(s0)
    sw      s1, 0(s0)
    sw      s1, 4(s0)
    sw      s1, 0(s0)
    sw      s1, 4(s0)
    sw      s1, 0(s0)
    sw      s1, 4(s0)
    sw      s1, 0(s0)
    sw      s1, 4(s0)
    sw      s1, 0(s0)
    sw      s1, 4(s0)
    sw      s1, 0(s0)
    sw      s1, 4(s0)
    lw      t0, 0(s4)
    beqz    t0, hammer_loop
    ecall

.data 0x0830
    .word   0

.data 0x0000
    .word   0x73CF256D, 0xDDA1494C, 0x8F4D3E27, 0xDB5B5FAB, 0xEC99108D, 0xC7FDE805, 0x7734D7C1, 0x73AB4876
    .word   0x8201E2BD, 0xDAE44550, 0x965EDA32, 0x309D6B79, 0x2F45E678, 0xCDCC6929, 0x830C71C2, 0x79CB9E86
    .word   0xA13FFE79, 0x9D2C67ED, 0xCB008853, 0x2FA91425, 0x18187993, 0x7253EDC6, 0x4DABB481, 0x244CAF9C
    .word   0x17362F25, 0x89E7D15F, 0xCF44DD3F, 0xE3EFF9C0, 0xB1852F27, 0xA26B7F62, 0x0AB8AB67, 0x986E86CB
    .word   0xFB710734, 0x656ABD72, 0xF6FA5DB8, 0x73F778AA, 0xA7677796, 0xBD299753, 0x9D95847E, 0xA66B0D38
    .word   0x28518867, 0x9F8558A6, 0x03D71684, 0xD4EA65D0, 0x8743FEB6, 0x102B938B, 0x0F3EBDD3, 0x09208A65
    .word   0x30B17D0B, 0xE12B2B8F, 0x3DEFFA38, 0x99809225, 0x07B37E14, 0xC7321CC0, 0x76C468AE, 0x5387F613
    .word   0x70C6A5B8, 0x97491E23, 0xD7A94DED, 0x320094EA, 0x84E55160, 0x3BD03346, 0xA3EA284D, 0x4B4D8474
    .word   0x7FF12229, 0x012D0EA6, 0xA9964AEF, 0x15C1D2DF, 0x75139237, 0xA7A11490, 0x4735AF1C, 0x6822A6B2
    .word   0xFF666589, 0x8D1FE1DA, 0xFEE5A5B2, 0xEE82EC3F, 0xD7185DDA, 0x154CD2AA, 0xB53302FC, 0x4105CCA7
    .word   0x50B601FC, 0xC20BA2C2, 0x3ACB6266, 0x834C687A, 0x49FE85B0, 0x079DD25A, 0x11FA2AC0, 0x902A174F
    .word   0xC42B7170, 0x1BA1192E, 0x66809A11, 0x1B98FBE4, 0xD8B9B45C, 0x4A789CB3, 0x62F28D1A, 0x111B8AAA
    .word   0xF542441D, 0x0452EF05, 0xD8E94B15, 0xAF5570EE, 0x0023B682, 0x36A80BDF, 0x35B00A54, 0xED52A241
    .word   0xE90794DF, 0x0D650372, 0x78511608, 0x601E5B45, 0xFAF8CDA9, 0xB57A6A1D, 0x65BD9ACB, 0x6B77730F
    .word   0x12B2A414, 0x90F5380E, 0xA123F501, 0x32D03FDD, 0xC74C7CCF, 0xACC6D8F2, 0x45100358, 0x563E9BED
    .word   0x164F1513, 0x4FAB6F3E, 0x552454F1, 0x03E0D681, 0xF6CDB2F8, 0x68F918D8, 0xC20EF164, 0xEC3FBF4D

# Sustained dot-product workload

.equ RESULTS, 0x2000
.equ FLAGS, 0x2F00
.equ ROUNDS, 14

.thread 0 main
.thread 1 main
.thread 2 main
.thread 3 main

main:
    # Load m0 to m5 from the thread's own view of the input: base 48k + 3t, pitch 40
    li      t0, 0xFF
    csrw    mrowmask, t0
    csrr    s1, mhartid
    la      t1, input
    slli    t2, s1, 1
    add     t2, t2, s1
    add     t1, t1, t2
    li      t2, 40
    mld     m0, (t1), t2
    addi    t1, t1, 48
    mld     m1, (t1), t2
    addi    t1, t1, 48
    mld     m2, (t1), t2
    addi    t1, t1, 48
    mld     m3, (t1), t2
    addi    t1, t1, 48
    mld     m4, (t1), t2
    addi    t1, t1, 48
    mld     m5, (t1), t2
    mmov.b  m7, m0
    la      s4, input + 0x200
    add     s4, s4, s1
    li      s5, 36
    maccz

    # Stream dot products on m0 to m5, with no store until all are done
    li      s2, ROUNDS
stream_loop:
    mdot.b  m0, m1, 0
    mdot.b  m1, m3, 3
    mdot.b  m2, m5, 6
    mdot.b  m3, m1, 1
    mdot.b  m4, m3, 4
    mdot.b  m5, m5, 7
    mdot.b  m0, m2, 2
    mdot.b  m1, m4, 5
    mdot.b  m2, m0, 1
    mdot.b  m3, m2, 4
    mdot.b  m4, m4, 7
    mdot.b  m5, m0, 2
    mdot.b  m0, m3, 5
    mdot.b  m1, m5, 0
    mdot.b  m2, m1, 3
    mdot.b  m3, m3, 6

    # A load and a row move in the stream, which take no lane slot
    mld     m6, (s4), s5
    addi    s4, s4, 7
    maccmv  m7, 3

    mdot.b  m4, m5, 2
    mdot.b  m5, m1, 5
    mdot.b  m0, m4, 0
    mdot.b  m1, m0, 3
    mdot.b  m2, m2, 6
    mdot.b  m3, m4, 1
    mdot.b  m4, m0, 4
    mdot.b  m5, m2, 7
    mdot.b  m0, m5, 3
    mdot.b  m1, m1, 6
    mdot.b  m2, m3, 1
    mdot.b  m3, m5, 4
    mdot.b  m4, m1, 7
    mdot.b  m5, m3, 2
    mdot.b  m0, m0, 5
    mdot.b  m1, m2, 0
    addi    s2, s2, -1
    bnez    s2, stream_loop

    # Wait until the dot products of every thread have completed
    fence
    la      s3, FLAGS
    slli    t1, s1, 2
    add     t1, t1, s3
    li      t2, 1
    sw      t2, 0(t1)
flag_wait:
    lw      t1, 0(s3)
    lw      t2, 4(s3)
    and     t1, t1, t2
    lw      t2, 8(s3)
    and     t1, t1, t2
    lw      t2, 12(s3)
    and     t1, t1, t2
    beqz    t1, flag_wait

    # Move the final sums into row 7 of m7, then store m7 and the last loaded m6
    maccmv  m7, 7
    slli    t1, s1, 9
    li      t2, RESULTS
    add     t1, t1, t2
    li      t2, 32
    mst     m7, (t1), t2
    addi    t1, t1, 0x100
    mst     m6, (t1), t2
    fence
    ecall

# Shared input, read by every thread
.data 0x0000
input:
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
    .word   0x1E34B3F1, 0x2274EA18, 0x3F1347DE, 0xB4FF00AE, 0x19DE2BC1, 0x02CDF2AF, 0x0F552C94, 0x77064C2C
    .word   0xCC099A1E, 0x7CA07386, 0x2D7C5048, 0xAE9CA08B, 0x8F2DF760, 0x303A07B2, 0x728A6FCF, 0x82450164
    .word   0x30D0B194, 0xFC3B66FA, 0xBB5D6B48, 0xC4FF64DE, 0x21870F0B, 0x6B52B08D, 0xA4CA83B2, 0x623D8EB7
    .word   0x1DD377BF, 0x65151C40, 0x6BB6A3DE, 0xFD741069, 0x367E5D6D, 0x001EDC8E, 0x45114889, 0xDD44FD36
    .word   0xF88ECE64, 0xF9903B72, 0xCDAC6046, 0x97BDD982, 0x4DDC74C8, 0xFF769E37, 0xE286852C, 0x050684BF
    .word   0x35F11AF2, 0x2FF36007, 0x64EF2EBE, 0xFEEF16E9, 0xDAB871D5, 0x9A1DE24E, 0xA44F576A, 0x93B3A3D9
    .word   0x19AF685D, 0x0AC793F5, 0xFD42E044, 0x2577C1EC, 0x36971E1B, 0x7108E022, 0x421E7A60, 0x027385C9
    .word   0xC5CEFDD8, 0x9C3ECB54, 0x54366C21, 0xD48DD9F3, 0x4BDBF090, 0x62DC08D6, 0x12CA3F70, 0x13041452
    .word   0x1711EB57, 0x356F8BD1, 0x952E1B8B, 0xA2F7647A, 0x3E361858, 0x03F8670D, 0x99EDBCE7, 0x5E617F8E
    .word   0x5F27FF08, 0x9F452C07, 0x74057241, 0x20918FA7, 0xF589D99A, 0x965768E0, 0x7BD55EE6, 0xD5157E9D
    .word   0x931719FD, 0x22BFB8E0, 0xDDD4A054, 0x62D74145, 0x2ECDCC0A, 0xA0931ED4, 0x27756991, 0x4F91540C
    .word   0xE88E752F, 0x3A775505, 0xD15B77F2, 0x9C461CB5, 0x3FDF2348, 0xB9B338EB, 0x3096C6C8, 0x2891DD3C
    .word   0xBD4AEAB0, 0xA104A795, 0xF0BE600D, 0x8DCE6F52, 0x3253B562, 0xAFDD8733, 0xF33C1A7F, 0x6361B9F8
    .word   0xE1D7300F, 0x7B862EAC, 0x9A8137E9, 0x14186EBF, 0x6BE49EE7, 0x0C228266, 0x1A953CCA, 0x1BEA8593
    .word   0x09E80319, 0x8329C05B, 0xF6724BA0, 0x41536363, 0x3D0840FB, 0xBD65693B, 0xB45F51C3, 0x64409DDB
    .word   0x41C9886E, 0x6BBA8D21, 0xD2DF2C20, 0xE7A28CBD, 0x98B20411, 0x7DB224CB, 0x4B1E943E, 0x85239574

# Dot products on a vector row written at their read edge

.thread 0 main

main:
    # Point s0 at this thread's 1 KB result block from 0x1000
    li      t0, 0xFF
    csrw    mrowmask, t0
    csrr    s1, mhartid
    slli    s0, s1, 10
    li      t0, 0x1000
    add     s0, s0, t0
    li      s2, 32

    # Load two sources from the thread's own offset into the shared input
    la      t1, input
    slli    t2, s1, 3
    add     t1, t1, t2
    mld     m0, (t1), s2
    addi    t1, t1, 0x120
    mld     m1, (t1), s2
    mmov.b  m7, m0
    mmov.h  m6, m1
    li      t2, 3
    li      t3, 13

    # Elementwise producers, each directly ahead of a dot product on rows 4 to 7 of its result
    maccz
    madd.b  m2, m0, m1
    mdot.b  m1, m2, 4
    msub.b  m3, m1, m0
    mdot.b  m0, m3, 5
    mmax.b  m4, m0, m1
    mdot.b  m2, m4, 6
    msll.b  m5, m1, t2
    mdot.b  m3, m5, 7
    maccmv  m7, 0

    maccz
    mminu.h m2, m0, m1
    mdot.h  m1, m2, 7
    mmaxu.h m3, m1, m0
    mdot.h  m0, m3, 6
    msra.h  m4, m0, t3
    mdot.h  m2, m4, 5
    mmov.h  m5, m1
    mdot.h  m3, m5, 4
    maccmv  m7, 1

    maccz
    mmin.b  m2, m1, m0
    mdot.h  m1, m2, 5
    msrl.b  m3, m0, t2
    mdot.b  m0, m3, 4
    madd.h  m4, m0, m1
    mdot.b  m4, m4, 7
    msub.h  m5, m4, m1
    mdot.h  m5, m5, 6
    maccmv  m7, 2

    # Multiply-accumulate producers, then a dot product right after a multiply-accumulate that writes nothing it reads
    maccz
    mmac.b  m2, m0, m1
    mdot.b  m1, m2, 6
    mmac.h  m3, m1, m0
    mdot.h  m0, m3, 4
    mmac.b  m4, m2, m3
    mdot.h  m2, m4, 7
    mmac.h  m5, m3, m4
    mdot.b  m3, m5, 5
    mmac.b  m6, m0, m1
    mdot.b  m2, m3, 4
    maccmv  m7, 3

    # A row move and a load, each directly ahead of a dot product on the row they write
    maccz
    mdot.b  m0, m1, 2
    maccmv  m6, 5
    mdot.b  m1, m6, 5
    maccmv  m6, 2
    mdot.h  m0, m6, 2
    addi    t1, t1, 0x47
    mld     m5, (t1), s2
    mdot.b  m1, m5, 7
    mld     m4, (t1), s2
    mdot.h  m2, m4, 3
    maccmv  m7, 4

    # Store the results and the last producers
    mst     m7, (s0), s2
    addi    s0, s0, 0x100
    mst     m6, (s0), s2
    addi    s0, s0, 0x100
    mst     m5, (s0), s2

    fence
    ecall

# Shared input, read by every thread
.data 0x0000
input:
    .word   0x244A330C, 0xDAEB8EBD, 0x9D0023DB, 0x685BD851, 0x3231C2CA, 0x959EF871, 0xDD9AF44C, 0xD1EA2FA4
    .word   0x6B82BDDD, 0xA402CBA4, 0x7B17A39E, 0x4F7580CD, 0x9D6FB286, 0xC8B045B9, 0xC351E0A7, 0xCECA0CA0
    .word   0x584DF3C8, 0x38987F53, 0xE0B6E30F, 0xBB74476E, 0x68219521, 0x9474C838, 0xA2117B34, 0xA309F5FB
    .word   0x99F29AAD, 0xF9011314, 0x65BE34AE, 0x6568525F, 0x7426B628, 0xE61C980E, 0x9EFE9904, 0xF330A10B
    .word   0x553D574D, 0x39381640, 0xD0D3AAC1, 0x0E6C783B, 0x5800058A, 0x99287718, 0xCB88BB30, 0xE2B445A3
    .word   0xBF9D61AF, 0x42381838, 0xC112B40F, 0x475B2AF9, 0x2479742F, 0x9D73761A, 0xCC27FDBA, 0xA5869770
    .word   0x3E066D3A, 0x0CE9FCBA, 0x5F952DDA, 0x40254DFC, 0xA0B88C66, 0xBE90976F, 0x9A0FCAE9, 0xC764B044
    .word   0xAA379226, 0x0D50E066, 0x31D2174B, 0x1C898788, 0x6354374E, 0x5192725A, 0x5A015063, 0xCCD9E666
    .word   0x47500CF7, 0xC3E6ACEE, 0xAD9BEC8B, 0x3CCBCD51, 0xABC0D042, 0xEAA54832, 0x64C1C89A, 0x1B447AE9
    .word   0xC5C3C0B6, 0x0AC1595A, 0x6F738D74, 0x3BE57C82, 0xD34440FF, 0xB2285AAC, 0xD3F73E92, 0xD379BB36
    .word   0x38EC4530, 0x21BCA2C3, 0xFA0B9FBC, 0x81C189F6, 0x350C1918, 0xDC931E17, 0x720F86BF, 0xD73F0B44
    .word   0xD923DD6B, 0x02265866, 0x0C596849, 0x4304B698, 0xD2E3D818, 0x930C5483, 0xD38AE9A8, 0x7508BB12
    .word   0x3553D717, 0x483B9E4A, 0x1A43F6A6, 0x91042DA5, 0x56F288BF, 0xCD388E7C, 0x3FB1F544, 0x657DB3A2
    .word   0x1BB658FF, 0xC37F8CBA, 0x94985DCD, 0x3F80E82E, 0xFE7EBB2F, 0x50024265, 0xDC1D8BD5, 0x58159F4F
    .word   0x47B5EE36, 0xA8EE1210, 0x2198D2C5, 0x5AAD8D0F, 0x73F64B4D, 0x0FEC8FCD, 0x339B8FF7, 0xBD2F206F
    .word   0xE30E7D5C, 0x4FBCF455, 0xEFE0B1D8, 0x7AFC1109, 0xAA1BC1D2, 0x34849218, 0x326A51AA, 0xE05A2AF0
    .word   0xA91AD512, 0xB8031A57, 0xF50A5343, 0xF7F55DA8, 0x8421B13F, 0xF67A6E8C, 0xF3D0FFEC, 0x6483F2A7
    .word   0xA9BDAA56, 0x06FBE1C1, 0xA9B2B597, 0xE6C83895, 0xF1B5DDD6, 0x297D4A92, 0x92A2E0FD, 0xA5AD1AE8
    .word   0x866AB36D, 0x70378245, 0xEEB3162C, 0xD8570898, 0x1B8B7497, 0xA38B7CA7, 0x345BE4AC, 0xA8F84AD0
    .word   0x18DA15E5, 0x3CBF8789, 0x5FEC35DA, 0x32666CDF, 0xCB4060A6, 0x1A7E5607, 0x359A9AF7, 0x2564CACC

diff --git a/tests/cases/clutter.stim.hex b/tests/cases/clutter.stim.hex
index 0e2d7c1..241b172 100644
--- a/tests/cases/clutter.stim.hex
+++ b/tests/cases/clutter.stim.hex
@@ -1,5 +1,5 @@
 // written by model/gen_cases.py
-00000064 00000002 00000000 ca5c0001
+00000064 00000002 00000000 ca5c0002
 00000084 00000001 00008000 de718755
 000000a4 00000001 00008004 2d701cc8
 000000c4 00000001 00008008 2ae59d75
diff --git a/tests/cases/dac_format.expect.hex b/tests/cases/dac_format.expect.hex
new file mode 100644
index 0000000..0162b6a
--- /dev/null
+++ b/tests/cases/dac_format.expect.hex
@@ -0,0 +1,154 @@
+// written by model/gen_cases.py
+00003e5e 000000e9 0000eede
+00003e66 0000fa60 0000e95d
+00003e6e 00000012 0000e3c7
+00003e76 0000db7f 0000c2af
+00003e7e 0000016b 0000fb98
+00003e86 0000e4e9 0000eb24
+00003e8e 0000f8aa 0000faf9
+00003e96 000000ed 0000004a
+00003e9e 000001a5 0000fa0e
+00003ea6 00000038 0000051c
+00003eae 0000393c 00005669
+00003eb6 00009cd5 00008c1d
+00003ebe 0000e2c9 0000b201
+00003ec6 000077b1 000082f5
+00003ece 0000730e 00008186
+00003ed6 000077a4 000058d6
+00003ede 00008599 000087bb
+00003ee6 00007dcb 00007bc9
+00003eee 0000def1 00000801
+00003ef6 0000f598 0000f4a5
+00003efe 0000078f 0000fb9f
+00003f06 00002c55 000026f7
+00003f0e 0000fb0e 0000fef2
+00003f16 00007b38 00001be1
+00003f1e 00005aaf 0000075b
+00003f26 00002485 00000279
+00003f2e 000005cd 00000080
+00003f36 00007f02 0000989d
+00003f3e 00006e85 00009dec
+00003f46 00002d6d 0000ffff
+00003f4e 000079e5 00007822
+00003f56 00005fbb 0000b2fb
+00003f5e 00005815 0000b21b
+00003f66 000043b4 0000ef98
+00003f6e 0000cd3f 000059a4
+00003f76 0000ec62 000019cb
+00003f7e 0000faf8 0000fd34
+00003f86 0000c520 0000d481
+00003f8e 0000015f 0000fcb6
+00003f96 0000fe31 0000f8fd
+00003f9e 00008000 0000bb62
+00003fa6 0000f0e0 0000fbee
+00003fae 0000f816 0000f376
+00003fb6 00008164 000079df
+00003fbe 00007dad 000018cf
+00003fc6 0000779c 00007db9
+00003fce 0000be5f 0000065f
+00003fd6 00007d8e 00008720
+00003fde 00007f98 00007c80
+00003fe6 00009e10 00005d9d
+00003fee 00005a8e 0000b095
+00003ff6 00004636 0000dc0f
+00003ffe 00003580 0000074b
+00004006 0000ff76 000000d8
+0000400e 00003836 0000352e
+00004016 00003cb4 00003924
+0000401e 000025dc 0000271e
+00004026 000015a3 000020f8
+0000402e 000008a1 000011af
+00004036 00007f70 00007fc6
+0000403e 00009a5e 0000c00e
+00004046 00008022 00007f38
+0000404e 00007482 0000b2d6
+00004056 0000804e 00007e6e
+0000405e 00007e68 00007ef2
+00004066 00007f9c 00008132
+0000406e 0000c322 00005d98
+00004076 0000cf0f 000069fb
+0000407e 0000f347 000037e4
+00004086 0000004e 00000098
+0000408e 00000589 00001aff
+00004096 0000f9ae 0000017c
+0000409e 0000df5d 0000f764
+000040a6 0000b44e 0000ea5f
+000040ae 000000c2 0000ffe2
+000040b6 00009030 0000050b
+000040be 00009aac 00001bd5
+000040c6 0000ba50 000029b4
+000040ce 0000dada 00002362
+000040d6 0000004c 0000ffa0
+000040e5 00008a8c 0000604f
+000040ed 00007a31 00006000
+000040f5 0000632e 00005436
+000040fd 00000b97 000040b8
+00004105 00007cf1 00007ba5
+0000410d 0000300d 0000a68c
+00004115 0000f76f 00001767
+0000411d 0000f518 0000ff7e
+00004125 000000e1 0000ff06
+0000412d 0000fbb8 0000036d
+00004135 00001e49 0000b8f4
+0000413d 00000304 0000e9df
+00004145 0000aa42 0000945a
+0000414d 000000a7 000001b3
+00004155 0000f5b2 0000fcaf
+0000415d 00002721 00003200
+00004165 000082c4 0000783c
+0000416d 00008568 00006331
+00004175 0000761f 00002528
+0000417d 00007ee6 00008942
+00004185 00007894 00007b89
+0000418d 00009369 00003f99
+00004195 0000fb9c 000002c8
+0000419d 00006dbb 0000b2c7
+000041a5 00005976 0000b517
+000041ad 00002e07 0000d534
+000041b5 0000fa2c 0000f861
+000041bd 00007950 000094f5
+000041c5 000020cd 0000e362
+000041cd 00007a97 0000ede9
+000041d5 0000ffb8 0000f8b9
+000041dd 0000b89a 0000aeb0
+000041e5 0000bae9 0000b570
+000041ed 0000ffdc 0000fa14
+000041f5 0000eed7 0000ffff
+000041fd 0000a6ea 0000bc1f
+00004205 00007d8a 00008008
+0000420d 0000a8f1 0000fea2
+00004215 000002dd 0000fce1
+0000421d 0000fd36 000003b0
+00004225 0000fc74 000076e4
+0000422d 0000fdbc 0000f9e6
+00004235 0000fb6f 00000b92
+0000423d 00000a26 000001b9
+00004245 00009a6f 0000662c
+0000424d 000001d3 000000e6
+00004255 00008000 0000556e
+0000425d 000080ff 00007e90
+00004265 000081a9 00007e23
+0000426d 00006023 000080e7
+00004275 00002388 0000681e
+0000427d 000022b2 00004cc9
+00004285 00002234 000033aa
+0000428d 00007ea0 00007f34
+00004295 0000a1c8 000098d0
+0000429d 0000aae0 000088fe
+000042a5 0000cff8 0000ac77
+000042ad 0000e14e 0000c382
+000042b5 0000f1ea 0000de1e
+000042bd 0000ff68 0000008c
+000042c5 0000fcd7 00009246
+000042cd 000000de 00000148
+000042d5 000059ec 00009f60
+000042dd 00007ed0 00007e7e
+000042e5 0000813a 00008024
+000042ed 00007e4c 000081b6
+000042f5 0000e9ff 0000181d
+000042fd 0000f4d2 000046a4
+00004305 0000c906 0000751d
+0000430d 00007f2e 00007d8a
+00004315 0000edc1 0000a9b6
+0000431d 0000b2c1 0000a046
+ffffffff ffffffff ffffffff
diff --git a/tests/cases/dac_format.stim.hex b/tests/cases/dac_format.stim.hex
new file mode 100644
index 0000000..d93ac41
--- /dev/null
+++ b/tests/cases/dac_format.stim.hex
@@ -0,0 +1,451 @@
+// written by model/gen_cases.py
+00000064 00000002 00000000 ca5c0002
+00000084 00000002 00000004 00000000
+000000a4 00000001 00008000 92a92951
+000000c4 00000001 00008004 d7451e6a
+000000e4 00000001 00008008 7f1a3aee
+00000104 00000001 0000800c a09265d3
+00000124 00000001 00008010 d6b690dd
+00000144 00000001 00008014 b6f6fdff
+00000164 00000001 00008018 dcbde236
+00000184 00000001 0000801c 3b635bf1
+000001a4 00000001 00008020 62a37409
+000001c4 00000001 00008024 a93447ec
+000001e4 00000001 00008800 4e8523d3
+00000204 00000001 00008804 2ca8681a
+00000224 00000001 00008808 68c8e79c
+00000244 00000001 0000880c 04a14284
+00000264 00000001 00008810 0dcecd0d
+00000284 00000001 00008814 c69e994b
+000002a4 00000001 00008818 64ad0a3d
+000002c4 00000001 0000881c 563979bc
+000002e4 00000001 00008820 c9392eae
+00000304 00000001 00008824 c2eb3331
+00000324 00000001 00009000 5be0695f
+00000344 00000001 00009004 488a41be
+00000364 00000001 00009008 02d722a0
+00000384 00000001 0000900c 535ca42a
+000003a4 00000001 00009010 f21ae9fd
+000003c4 00000001 00009014 d4fe08b7
+000003e4 00000001 00009018 18c46a96
+00000404 00000001 0000901c 29705fa3
+00000424 00000001 00009020 4196ad47
+00000444 00000001 00009024 6780ec2f
+00000464 00000001 00009800 798a893f
+00000484 00000001 00009804 6e0fa30c
+000004a4 00000001 00009808 0095c379
+000004c4 00000001 0000980c f5ef7d9e
+000004e4 00000001 00009810 475606e0
+00000504 00000001 00009814 eb614ae8
+00000524 00000001 00009818 7de0b57a
+00000544 00000001 0000981c aeeca306
+00000564 00000001 00009820 2e0481ce
+00000584 00000001 00009824 3df9d3ca
+000005a4 00000001 0000a000 1a441461
+000005c4 00000001 0000a004 3c992fa1
+000005e4 00000001 0000a008 5301fcf3
+00000604 00000001 0000a00c 1fc46e38
+00000624 00000001 0000a010 6ea5901c
+00000644 00000001 0000a014 1335b467
+00000664 00000001 0000a018 8ab276e7
+00000684 00000001 0000a01c de5b7dcb
+000006a4 00000001 0000a020 7b3d1dea
+000006c4 00000001 0000a024 e7e614b2
+000006e4 00000001 0000a800 fcc2a252
+00000704 00000001 0000a804 ec301549
+00000724 00000001 0000a808 39e646ca
+00000744 00000001 0000a80c b5e53947
+00000764 00000001 0000a810 808c3641
+00000784 00000001 0000a814 f3bb9046
+000007a4 00000001 0000a818 16131a33
+000007c4 00000001 0000a81c f0ed9f69
+000007e4 00000001 0000a820 5dc854e5
+00000804 00000001 0000a824 f364c0d9
+00000824 00000001 0000b000 a374b732
+00000844 00000001 0000b004 fd09eda7
+00000864 00000001 0000b008 9a12d74a
+00000884 00000001 0000b00c 0aa25ae6
+000008a4 00000001 0000b010 4ca6234d
+000008c4 00000001 0000b014 e2df8a2a
+000008e4 00000001 0000b018 ac312e5c
+00000904 00000001 0000b01c a88b3a7d
+00000924 00000001 0000b020 1c3e588b
+00000944 00000001 0000b024 3de5393d
+00000964 00000001 0000b800 081bc41b
+00000984 00000001 0000b804 535f70ef
+000009a4 00000001 0000b808 b53f45c1
+000009c4 00000001 0000b80c 634113f5
+000009e4 00000001 0000b810 2463a43b
+00000a04 00000001 0000b814 5c871ac1
+00000a24 00000001 0000b818 199630d0
+00000a44 00000001 0000b81c ce6f67d5
+00000a64 00000001 0000b820 ce95a219
+00000a84 00000001 0000b824 4276ad4b
+00000aa4 00000001 0000c000 a123264c
+00000ac4 00000001 0000c004 60eeaaac
+00000ae4 00000001 0000c008 74f584d1
+00000b04 00000001 0000c00c e7e36056
+00000b24 00000001 0000c010 114c79a9
+00000b44 00000001 0000c014 86ae3c37
+00000b64 00000001 0000c018 0b3ed2d7
+00000b84 00000001 0000c01c d6aee489
+00000ba4 00000001 0000c020 bb0e4b63
+00000bc4 00000001 0000c024 8a620d4d
+00000be4 00000001 0000c800 bec92448
+00000c04 00000001 0000c804 b82f0e8a
+00000c24 00000001 0000c808 0e88e440
+00000c44 00000001 0000c80c 6f5f7256
+00000c64 00000001 0000c810 ba8d82f7
+00000c84 00000001 0000c814 c8c24b8c
+00000ca4 00000001 0000c818 06cbcb35
+00000cc4 00000001 0000c81c f58a9ba4
+00000ce4 00000001 0000c820 74575301
+00000d04 00000001 0000c824 296d9b6d
+00000d24 00000001 0000d000 9f77042a
+00000d44 00000001 0000d004 61c18ed6
+00000d64 00000001 0000d008 a0fd6593
+00000d84 00000001 0000d00c 91ae799b
+00000da4 00000001 0000d010 76fed838
+00000dc4 00000001 0000d014 815b99af
+00000de4 00000001 0000d018 a4213a8a
+00000e04 00000001 0000d01c 366434dd
+00000e24 00000001 0000d020 b76cbef7
+00000e44 00000001 0000d024 501691b8
+00000e64 00000001 0000d800 57b0c1f1
+00000e84 00000001 0000d804 3d85fa94
+00000ea4 00000001 0000d808 0da3b6cd
+00000ec4 00000001 0000d80c 7094b505
+00000ee4 00000001 0000d810 f490ab04
+00000f04 00000001 0000d814 6bb6735f
+00000f24 00000001 0000d818 d228b802
+00000f44 00000001 0000d81c db172cd9
+00000f64 00000001 0000d820 634ea320
+00000f84 00000001 0000d824 e465efe8
+00000fa4 00000001 0000000c 00000028
+00000fc4 00000001 00001000 3ea9b891
+00000fe4 00000001 00001004 057fd004
+00001004 00000001 00001008 c7e7ba8a
+00001024 00000001 0000100c 054f4007
+00001044 00000001 00001010 cafc041d
+00001064 00000001 00001014 04503004
+00001084 00000001 00001018 860f5a4f
+000010a4 00000001 0000101c 00d1b005
+000010c4 00000001 00001020 1bac1862
+000010e4 00000001 00001024 04710007
+00001104 00000001 00001028 af68e1ff
+00001124 00000001 0000102c 07ce2001
+00001144 00000001 00001030 0bd860e4
+00001164 00000001 00001034 063eb005
+00001184 00000001 00001038 7c91224c
+000011a4 00000001 0000103c 04511000
+000011c4 00000001 00001040 f258e925
+000011e4 00000001 00001044 05dc6005
+00001204 00000001 00001048 5b3224d3
+00001224 00000001 0000104c 00a6d005
+00001244 00000001 00001050 e2ef1fed
+00001264 00000001 00001054 04e1d001
+00001284 00000001 00001058 b04809d2
+000012a4 00000001 0000105c 028b4001
+000012c4 00000001 00001060 df05249c
+000012e4 00000001 00001064 07553008
+00001304 00000001 00001068 819da4e0
+00001324 00000001 0000106c 04bd4003
+00001344 00000001 00001070 54f9aefd
+00001364 00000001 00001074 0097000b
+00001384 00000001 00001078 43e32dd0
+000013a4 00000001 0000107c 06a53004
+000013c4 00000001 00001080 49058e98
+000013e4 00000001 00001084 00ad1005
+00001404 00000001 00001088 5e70ba06
+00001424 00000001 0000108c 069b9001
+00001444 00000001 00001090 43ff7446
+00001464 00000001 00001094 026d0002
+00001484 00000001 00001098 a44e333d
+000014a4 00000001 0000109c 0279f002
+000014c4 00000001 000010a0 9cace342
+000014e4 00000001 000010a4 06423008
+00001504 00000001 000010a8 d3540afa
+00001524 00000001 000010ac 02640004
+00001544 00000001 000010b0 1c7d07a4
+00001564 00000001 000010b4 0090b005
+00001584 00000001 000010b8 ffe86002
+000015a4 00000001 000010bc 02a28000
+000015c4 00000001 000010c0 d77551cd
+000015e4 00000001 000010c4 06ee9003
+00001604 00000001 000010c8 b56424ff
+00001624 00000001 000010cc 028a5000
+00001644 00000001 000010d0 7c7acb4d
+00001664 00000001 000010d4 07d98003
+00001684 00000001 000010d8 05095493
+000016a4 00000001 000010dc 06d0b00a
+000016c4 00000001 000010e0 e2634046
+000016e4 00000001 000010e4 015b200a
+00001704 00000001 000010e8 beb00f57
+00001724 00000001 000010ec 05f04006
+00001744 00000001 000010f0 7b25d5fb
+00001764 00000001 000010f4 03c49006
+00001784 00000001 000010f8 9316d093
+000017a4 00000001 000010fc 0572400b
+000017c4 00000001 00001100 b83fa39a
+000017e4 00000001 00001104 036db000
+00001804 00000001 00001108 6c59b851
+00001824 00000001 0000110c 06c60009
+00001844 00000001 00001110 ffac6f47
+00001864 00000001 00001114 055ee00b
+00001884 00000001 00001118 05e9895c
+000018a4 00000001 0000111c 0482400a
+000018c4 00000001 00001120 80c436d6
+000018e4 00000001 00001124 018b5008
+00001904 00000001 00001128 c727cdc8
+00001924 00000001 0000112c 03801002
+00001944 00000001 00001130 b47e33ce
+00001964 00000001 00001134 03fa8006
+00001984 00000001 00001138 9fb7f81e
+000019a4 00000001 0000113c 02ad100a
+000019c4 00000001 00001140 450c65fe
+000019e4 00000001 00001144 055e000a
+00001a04 00000001 00001148 327988d7
+00001a24 00000001 0000114c 05d95004
+00001a44 00000001 00001150 aab63a46
+00001a64 00000001 00001154 05fb7000
+00001a84 00000001 00001158 95c2dd21
+00001aa4 00000001 0000115c 06a97009
+00001ac4 00000001 00001160 528957ef
+00001ae4 00000001 00001164 02897000
+00001b04 00000001 00001168 f1618c48
+00001b24 00000001 0000116c 00598008
+00001b44 00000001 00001170 407e28ec
+00001b64 00000001 00001174 00cfc000
+00001b84 00000001 00001178 ae9c09b6
+00001ba4 00000001 0000117c 066e6007
+00001bc4 00000001 00001180 9f4288fa
+00001be4 00000001 00001184 0787600b
+00001c04 00000001 00001188 0a1f1fae
+00001c24 00000001 0000118c 01ed3007
+00001c44 00000001 00001190 b669335f
+00001c64 00000001 00001194 0755d000
+00001c84 00000001 00001198 5a53c764
+00001ca4 00000001 0000119c 05ea8002
+00001cc4 00000001 000011a0 1f7eb07e
+00001ce4 00000001 000011a4 0376e001
+00001d04 00000001 000011a8 997fdbfd
+00001d24 00000001 000011ac 02b41007
+00001d44 00000001 000011b0 fe75d89a
+00001d64 00000001 000011b4 03989006
+00001d84 00000001 000011b8 00104e61
+00001da4 00000001 000011bc 07f1f007
+00001dc4 00000001 000011c0 af74d08b
+00001de4 00000001 000011c4 02b4500b
+00001e04 00000001 000011c8 5b2e4dc1
+00001e24 00000001 000011cc 004bd00a
+00001e44 00000001 000011d0 ed95fe2e
+00001e64 00000001 000011d4 037c8001
+00001e84 00000001 000011d8 48f7d343
+00001ea4 00000001 000011dc 06a3b009
+00001ec4 00000001 000011e0 e4312fb2
+00001ee4 00000001 000011e4 066ba00a
+00001f04 00000001 000011e8 a3f438b2
+00001f24 00000001 000011ec 03b3800b
+00001f44 00000001 000011f0 2ad7452c
+00001f64 00000001 000011f4 047b6002
+00001f84 00000001 000011f8 0b3b8e2e
+00001fa4 00000001 000011fc 05995003
+00001fc4 00000001 00001200 a3f84657
+00001fe4 00000001 00001204 046e8002
+00002004 00000001 00001208 247d7223
+00002024 00000001 0000120c 00f4e00b
+00002044 00000001 00001210 4749f949
+00002064 00000001 00001214 04ec6002
+00002084 00000001 00001218 c7c5420e
+000020a4 00000001 0000121c 028e3003
+000020c4 00000001 00001220 1215d429
+000020e4 00000001 00001224 05671002
+00002104 00000001 00001228 4184856a
+00002124 00000001 0000122c 07f1d002
+00002144 00000001 00001230 1391ca81
+00002164 00000001 00001234 014d3005
+00002184 00000001 00001238 554ce1ef
+000021a4 00000001 0000123c 07fe5003
+000021c4 00000001 00001240 5a62a1a7
+000021e4 00000001 00001244 064f6006
+00002204 00000001 00001248 d19ef932
+00002224 00000001 0000124c 018f8006
+00002244 00000001 00001250 90a7149a
+00002264 00000001 00001254 02a75003
+00002284 00000001 00001258 e6563a73
+000022a4 00000001 0000125c 015ea006
+000022c4 00000001 00001260 fae5b30e
+000022e4 00000001 00001264 02e01006
+00002304 00000001 00001268 41b2a6c9
+00002324 00000001 0000126c 017fe003
+00002344 00000001 00001270 8a6c27e8
+00002364 00000001 00001274 04667002
+00002384 00000001 00001278 b88997cd
+000023a4 00000001 0000127c 017d3004
+000023c4 00000001 00001280 a3eb1327
+000023e4 00000001 00001284 04ccd00a
+00002404 00000001 00001288 05898c77
+00002424 00000001 0000128c 06952000
+00002444 00000001 00001290 165ca275
+00002464 00000001 00001294 06a2800a
+00002484 00000001 00001298 16afdd9d
+000024a4 00000001 0000129c 06d87003
+000024c4 00000001 000012a0 29cca6ff
+000024e4 00000001 000012a4 04e8d00b
+00002504 00000001 000012a8 6c556f69
+00002524 00000001 000012ac 04692003
+00002544 00000001 000012b0 262f995c
+00002564 00000001 000012b4 06d41006
+00002584 00000001 000012b8 ae447a47
+000025a4 00000001 000012bc 03d76005
+000025c4 00000001 000012c0 3d8c597c
+000025e4 00000001 000012c4 07e11002
+00002604 00000001 000012c8 c216a613
+00002624 00000001 000012cc 0289e00b
+00002644 00000001 000012d0 24885677
+00002664 00000001 000012d4 07932006
+00002684 00000001 000012d8 c0196c47
+000026a4 00000001 000012dc 019b5001
+000026c4 00000001 000012e0 ab842605
+000026e4 00000001 000012e4 0574300a
+00002704 00000001 000012e8 01b2cb91
+00002724 00000001 000012ec 04d1c008
+00002744 00000001 000012f0 c65caabc
+00002764 00000001 000012f4 05d3f003
+00002784 00000001 000012f8 ad7f1431
+000027a4 00000001 000012fc 03f3a003
+000027c4 00000001 00002000 e17a977a
+000027e4 00000001 00002004 bccbdccc
+00002804 00000001 00002008 fd61cf29
+00002824 00000001 0000200c acc765a2
+00002844 00000001 00002010 06066937
+00002864 00000001 00002014 9fc8c894
+00002884 00000001 00002018 aac9af45
+000028a4 00000001 0000201c 7a9de961
+000028c4 00000001 00004000 7fbfdc0d
+000028e4 00000001 00004004 ffff6bbb
+00002904 00000001 00004008 b80a0000
+00002924 00000001 0000400c 00003954
+00002944 00000001 00004010 00000000
+00002964 00000001 00004014 4728ffff
+00002984 00000001 00004018 0000ffff
+000029a4 00000001 0000401c ffff0000
+000029c4 00000001 00004020 4bdf0000
+000029e4 00000001 00004024 0000f79d
+00002a04 00000001 00004028 b9b20000
+00002a24 00000001 0000402c ffff0000
+00002a44 00000001 00004030 6d69c328
+00002a64 00000001 00004034 ffff0000
+00002a84 00000001 00004038 ffff6649
+00002aa4 00000001 0000403c 65c30000
+00002ac4 00000001 00004040 ffff6ab1
+00002ae4 00000001 00004044 6899ffff
+00002b04 00000001 00004048 ffff0000
+00002b24 00000001 0000404c 00000000
+00002b44 00000001 00004050 0000ffff
+00002b64 00000001 00004054 00001fb0
+00002b84 00000001 00004058 0000d582
+00002ba4 00000001 0000405c 0000ffff
+00002bc4 00000001 00004060 53050000
+00002be4 00000001 00004064 ffffffff
+00002c04 00000001 00004068 0000ffff
+00002c24 00000001 0000406c ffffffff
+00002c44 00000001 00004070 75fcacfd
+00002c64 00000001 00004074 0000465d
+00002c84 00000001 00004078 0000ffff
+00002ca4 00000001 0000407c 0000ffff
+00002cc4 00000001 00004080 00000000
+00002ce4 00000001 00004084 ffffffff
+00002d04 00000001 00004088 0000940b
+00002d24 00000001 0000408c 6383dd60
+00002d44 00000001 00004090 e314b2c9
+00002d64 00000001 00004094 ffff0000
+00002d84 00000001 00004098 ffffffff
+00002da4 00000001 0000409c 0000ffff
+00002dc4 00000001 000040a0 dd5f0000
+00002de4 00000001 000040a4 00000000
+00002e04 00000001 000040a8 ffffffff
+00002e24 00000001 000040ac 6d5a0000
+00002e44 00000001 000040b0 0000ffff
+00002e64 00000001 000040b4 e7e87510
+00002e84 00000001 000040b8 0000b3ff
+00002ea4 00000001 000040bc 5036af7d
+00002ec4 00000001 000040c0 ffffffff
+00002ee4 00000001 000040c4 9035d3b1
+00002f04 00000001 000040c8 00000000
+00002f24 00000001 000040cc 0000ffff
+00002f44 00000001 000040d0 00000000
+00002f64 00000001 000040d4 00006174
+00002f84 00000001 000040d8 fffff146
+00002fa4 00000001 000040dc 00000000
+00002fc4 00000001 000040e0 0000ffff
+00002fe4 00000001 000040e4 ffff0000
+00003004 00000001 000040e8 0000c1d1
+00003024 00000001 000040ec 53db13fa
+00003044 00000001 000040f0 0000fe60
+00003064 00000001 000040f4 e97ba697
+00003084 00000001 000040f8 00004690
+000030a4 00000001 000040fc 00000000
+000030c4 00000001 00004100 ffffe900
+000030e4 00000001 00004104 ffffdfc3
+00003104 00000001 00004108 756e0000
+00003124 00000001 0000410c 26c1ffff
+00003144 00000001 00004110 68d80000
+00003164 00000001 00004114 0000ffff
+00003184 00000001 00004118 ffff0000
+000031a4 00000001 0000411c ffff43c9
+000031c4 00000001 00004120 ffff4047
+000031e4 00000001 00004124 0000ffff
+00003204 00000001 00004128 00000000
+00003224 00000001 0000412c 00000000
+00003244 00000001 00004130 0000fca3
+00003264 00000001 00004134 ffff0000
+00003284 00000001 00004138 0000ffff
+000032a4 00000001 0000413c ec890000
+000032c4 00000001 00004140 00000000
+000032e4 00000001 00004144 0000ffff
+00003304 00000001 00004148 ffffffff
+00003324 00000001 0000414c ffffffff
+00003344 00000001 00004150 ffff0000
+00003364 00000001 00004154 ffff0000
+00003384 00000001 00004158 ffffffff
+000033a4 00000001 0000415c ffff0000
+000033c4 00000001 00004160 00000000
+000033e4 00000001 00004164 ae90ffff
+00003404 00000001 00004168 fb7dffff
+00003424 00000001 0000416c ea470000
+00003444 00000001 00004170 2757ecb7
+00003464 00000001 00004174 00000000
+00003484 00000001 00004178 677b0000
+000034a4 00000001 0000417c bc2b713d
+000034c4 00000001 00000018 e60e726a
+000034e4 00000001 0000001c 1b02c817
+00003504 00000001 00000020 00002000
+00003524 00000001 00000004 0000000c
+00003670 00000001 00000004 0000000d
+00003e3d 00000003 00000000 00000000
+00003e41 00000004 00000000 00000000
+00003eae 00000006 00000004 0000001d
+00003eb0 00000002 00000004 0000001d
+00003eec 00000006 00000004 0000000d
+00003eee 00000002 00000004 0000000d
+00003f30 00000006 00000004 0000001d
+00003f32 00000002 00000004 0000001d
+00003f6a 00000006 00000004 0000000d
+00003fb2 00000006 00000004 0000001d
+00003fe8 00000006 00000004 0000000d
+00004034 00000006 00000004 0000001d
+00004066 00000006 00000004 0000000d
+000040c4 00000003 00000000 00000000
+000040c8 00000004 00000000 00000000
+000040de 00000006 00000004 0000001d
+00004114 00000006 00000004 0000000d
+00004156 00000006 00000004 0000001d
+00004192 00000006 00000004 0000000d
+000041d8 00000006 00000004 0000001d
+00004210 00000006 00000004 0000000d
+0000425a 00000006 00000004 0000001d
+0000428e 00000006 00000004 0000000d
+000042dc 00000006 00000004 0000001d
+00004321 00000005 00000000 00000000
+00000000 00000000 00000000 00000000
diff --git a/tests/cases/ring_phase.stim.hex b/tests/cases/ring_phase.stim.hex
index bcc576e..f7f3ee2 100644
--- a/tests/cases/ring_phase.stim.hex
+++ b/tests/cases/ring_phase.stim.hex
@@ -1,5 +1,5 @@
 // written by model/gen_cases.py
-00000064 00000002 00000000 ca5c0001
+00000064 00000002 00000000 ca5c0002
 00000084 00000001 00008000 bdc853c2
 000000a4 00000001 00008004 bd27a829
 000000c4 00000001 00008008 39ef8833
diff --git a/tests/cases/workload.stim.hex b/tests/cases/workload.stim.hex
index 6bab667..258edcc 100644
--- a/tests/cases/workload.stim.hex
+++ b/tests/cases/workload.stim.hex
@@ -1,5 +1,5 @@
 // written by model/gen_cases.py
-00000064 00000002 00000000 ca5c0001
+00000064 00000002 00000000 ca5c0002
 00000084 00000001 00008000 c792746f
 000000a4 00000001 00008004 fc9bad8b
 000000c4 00000001 00008008 2c6001c2

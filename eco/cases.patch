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
index 0000000..92b10bf
--- /dev/null
+++ b/tests/cases/dac_format.expect.hex
@@ -0,0 +1,426 @@
+// written by model/gen_cases.py
+000044b2 000000e9 0000eede
+000044ba 0000fa60 0000e95d
+000044c2 00000012 0000e3c7
+000044ca 0000dbf2 0000c34b
+000044d2 000000ef 0000fb04
+000044da 0000e4e8 0000ebe5
+000044e2 0000f801 0000fa9b
+000044ea 0000002c 0000004e
+000044f2 000000f8 0000f9b9
+000044fa 0000006c 00000462
+00004502 00003983 0000571c
+0000450a 00009c26 00008c6f
+00004512 0000e389 0000b217
+0000451a 00007726 00008270
+00004522 000072e2 000080ca
+0000452a 00007728 0000596b
+00004532 0000857b 000086fc
+0000453a 00007dae 00007c88
+00004542 0000df3a 0000074e
+0000454a 0000f649 0000f4f4
+00004552 000006f5 0000fc13
+0000455a 00002d13 000026d2
+00004562 0000fbca 0000ff1f
+0000456a 00007bba 00001c71
+00004572 00005b43 000006df
+0000457a 000024e1 000001cf
+00004582 000005f9 0000013d
+0000458a 00007e42 000098b4
+00004592 00006f09 00009d5f
+0000459a 00002e2e 0000ffff
+000045a2 0000798b 000078cd
+000045aa 00006079 0000b322
+000045b2 000058d2 0000b244
+000045ba 0000432f 0000ef0c
+000045c2 0000cded 000059f9
+000045ca 0000ed22 000019e3
+000045d2 0000fb29 0000fdef
+000045da 0000c46a 0000d440
+000045e2 00000112 0000fd68
+000045ea 0000fd70 0000f8ee
+000045f2 00008000 0000bc1f
+000045fa 0000f069 0000fc86
+00004602 0000f758 0000f352
+0000460a 00008164 000079df
+00004612 00007dad 000018cf
+0000461a 0000779c 00007db9
+00004622 0000be5f 0000065f
+0000462a 00007d8e 00008720
+00004632 00007f98 00007c80
+0000463a 00009e10 00005d9d
+00004642 00005a8e 0000b095
+0000464a 00004636 0000dc0f
+00004652 00003580 0000074b
+0000465a 0000ff76 000000d8
+00004662 00003836 0000352e
+0000466a 00003cb4 00003924
+00004672 000025dc 0000271e
+0000467a 000015a3 000020f8
+00004682 000008a1 000011af
+0000468a 00007f70 00007fc6
+00004692 00009a5d 0000c00d
+0000469a 00008021 00007f39
+000046a2 00007481 0000b2d7
+000046aa 0000804f 00007e6e
+000046b2 0000425b 0000b802
+000046ba 000033a3 0000c918
+000046c2 0000c322 00005d99
+000046ca 0000cf10 000069fa
+000046d2 0000ea6b 0000621a
+000046da 000006eb 0000482c
+000046e2 00000685 00001f7c
+000046ea 0000ef05 0000023e
+000046f2 0000d169 0000f3b6
+000046fa 0000aa6b 0000e7d8
+00004702 0000945b 0000f2c1
+0000470a 00009031 0000050c
+00004712 00009aac 00001bd4
+0000471a 0000ba4f 000029b5
+00004722 0000dada 00002363
+0000472a 0000065c 00000945
+00004739 00008bdf 0000609f
+00004741 00007e65 00005d80
+00004749 000061d4 0000576c
+00004751 00000a10 00004297
+00004759 00007be7 00007dfb
+00004761 00003461 0000a2fd
+00004769 0000f1db 000017d9
+00004771 0000f8b3 0000fde7
+00004779 0000ffcc 000005c8
+00004781 00000331 000003eb
+00004789 000021c5 0000bb32
+00004791 0000fe54 0000e53b
+00004799 0000a586 00008a57
+000047a1 0000ff0d 00000232
+000047a9 0000f83d 0000f755
+000047b1 0000246e 00002cee
+000047b9 00007fcf 00007e5b
+000047c1 00007c6f 0000615f
+000047c9 000078c2 00001986
+000047d1 0000742b 00008031
+000047d9 00007163 000079ed
+000047e1 00008f81 00003d52
+000047e9 0000051c 00000888
+000047f1 00006ea3 0000b23d
+000047f9 0000651f 0000b4b0
+00004801 00002d3a 0000da5e
+00004809 000002d7 0000fbd0
+00004811 00007b57 000094fd
+00004819 00002571 0000db6e
+00004821 00007ca8 0000e815
+00004829 0000fad9 0000f5b5
+00004831 0000b283 0000b003
+00004839 0000c364 0000ba05
+00004841 0000f3d1 0000f6ae
+00004849 0000eb78 0000ffff
+00004851 0000a4fc 0000b589
+00004859 000078b8 0000815e
+00004861 0000ad69 0000fd49
+00004869 00000957 0000fe9d
+00004871 0000f809 000009d1
+00004879 0000fddf 00007551
+00004881 0000f974 0000fa69
+00004889 0000fa7f 00000c05
+00004891 0000053f 0000fd1d
+00004899 000097f4 0000614a
+000048a1 0000fdd6 00000471
+000048a9 000080fe 0000567a
+000048b1 00008185 0000811a
+000048b9 00008447 00007bbb
+000048c1 00005ee0 00008321
+000048c9 000022a2 000065a1
+000048d1 000022b2 00004cc9
+000048d9 00002234 000033aa
+000048e1 00007ea0 00007f34
+000048e9 0000a1c8 000098d0
+000048f1 0000aae0 000088fe
+000048f9 0000cff8 0000ac77
+00004901 0000e14e 0000c382
+00004909 0000f1ea 0000de1e
+00004911 0000ff68 0000008c
+00004919 0000fcd6 00009245
+00004921 000000dd 00000149
+00004929 000059eb 00009f61
+00004931 00007ed1 00007e7e
+00004939 0000ffff 00000025
+00004941 0000f0dc 000001b5
+00004949 0000e9ff 0000181e
+00004951 0000f4d3 000046a3
+00004959 0000feff 00006e63
+00004961 0000ff2b 00008ec4
+00004969 0000ff0f 0000b032
+00004971 0000ffff 0000d023
+00004979 0000ffe2 0000e715
+00004981 0000ea3a 0000eb26
+00004989 0000d561 0000f08e
+00004991 0000c6bc 0000f0d9
+00004999 0000b6d0 0000fb5c
+000049a1 0000ad8c 0000fcb0
+000049a9 0000b28b 0000f682
+000049b1 0000b84b 0000e489
+000049b9 0000b094 0000d405
+000049c1 0000a794 0000a56d
+000049c9 0000937c 00007f5e
+000049d1 0000654c 00006232
+000049d9 00003e35 000067ac
+000049e1 00001fc1 00006f35
+000049e9 000019fb 00008a77
+000049f1 0000285f 0000ac0a
+000049f9 00004885 0000cc91
+00004a01 00007e40 0000decf
+00004a09 0000b973 0000d828
+00004a11 0000d5ed 0000b081
+00004a19 0000dd8f 000089d1
+00004a21 0000dfaa 00005e1c
+00004a29 0000c9de 00003277
+00004a31 0000a58a 00001f1d
+00004a39 000070f2 00003196
+00004a41 000046e1 00006075
+00004a49 00004535 0000950d
+00004a51 00004cfa 0000bdc6
+00004a59 000075cc 0000c93e
+00004a61 00009873 0000b53e
+00004a69 0000a63f 00008fee
+00004a71 00009d0e 00006d36
+00004a79 00008145 0000559a
+00004a81 00006169 00004d47
+00004a89 00005276 0000605d
+00004a91 00004601 00007eaf
+00004a99 00005957 0000a9d4
+00004aa1 00007485 0000c396
+00004aa9 00009a3a 0000cc1a
+00004ab1 0000be51 0000ba82
+00004ab9 0000d0f8 0000b769
+00004ac1 0000d590 0000a1b0
+00004ac9 0000bfda 00008f4b
+00004ad1 0000b3b3 000091ba
+00004ad9 0000a188 00009b12
+00004ae1 00008f02 0000c031
+00004ae9 00009208 0000ee02
+00004af1 0000954a 0000fd09
+00004af9 00009a02 0000f6d2
+00004b01 00008c0e 0000d5f3
+00004b09 000074c3 0000c19f
+00004b11 0000529b 0000aed1
+00004b19 000020a3 0000b6da
+00004b21 00000fe6 0000c4c6
+00004b29 00000fce 0000c441
+00004b31 00001aaa 0000c70f
+00004b39 0000191c 0000c4ad
+00004b41 00000e77 0000bb0d
+00004b49 000018e5 0000ab60
+00004b51 00002178 00008059
+00004b59 00002a95 00006042
+00004b61 00003353 000044d2
+00004b69 00004913 00002025
+00004b71 00005486 000000be
+00004b79 000054d5 00000000
+00004b81 0000503d 000011b6
+00004b89 0000438c 00002300
+00004b91 0000451a 00002e86
+00004b99 00004b15 0000523c
+00004ba1 00006b43 00007ee4
+00004ba9 000094cc 00009b9a
+00004bb1 0000ccd3 0000a3cd
+00004bb9 0000f6b5 0000978f
+00004bc1 0000ffff 0000844f
+00004bc9 0000e317 00007011
+00004bd1 0000b730 0000793b
+00004bd9 00009488 00008949
+00004be1 000077e6 0000a438
+00004be9 00006959 0000d12c
+00004bf1 00007f1c 0000ed69
+00004bf9 0000a0c7 0000ecb8
+00004c01 0000af95 0000c71d
+00004c09 00009faa 00009ba4
+00004c11 000083b1 00007ec2
+00004c19 000050b8 00006f66
+00004c21 00002b69 00008781
+00004c29 00002087 0000a83b
+00004c31 00003448 0000bbb2
+00004c39 00004c4f 0000bd20
+00004c41 00005e78 0000ad06
+00004c49 00006fe2 0000888e
+00004c51 00007440 0000601b
+00004c59 0000691c 0000338d
+00004c61 00005af2 000019cf
+00004c69 00004388 00000d92
+00004c71 000031b6 00001313
+00004c79 00002017 00002ef7
+00004c81 000021fa 00004b40
+00004c89 00003836 00005a5f
+00004c91 00005446 00006fac
+00004c99 00006905 0000745b
+00004ca1 00007b1f 00007cc1
+00004ca9 00009e59 000071be
+00004cb1 0000bf09 00005e33
+00004cb9 0000e712 00003f53
+00004cc1 0000fc52 00001529
+00004cc9 0000ec8b 0000006c
+00004cd1 0000dca8 0000024d
+00004cd9 0000cdb5 00000f9d
+00004ce1 0000b8bc 0000271d
+00004ce9 0000bc24 000055b8
+00004cf1 0000ca4e 0000911f
+00004cf9 0000e87e 0000b5b3
+00004d01 0000fed1 0000cb6e
+00004d09 0000ffff 0000e576
+00004d11 0000ff18 0000f8c6
+00004d19 0000ff6c 0000f9c3
+00004d21 0000f0a4 0000ffff
+00004d29 0000e829 0000fe60
+00004d31 0000dbb9 0000f30e
+00004d39 0000c373 0000e8ab
+00004d41 0000ac45 0000f4ff
+00004d49 00009ec7 0000f779
+00004d51 000087c8 0000ffff
+00004d59 00006bbc 0000f8a5
+00004d61 00005918 0000f9f6
+00004d69 00003a5e 0000f879
+00004d71 00002837 0000fb53
+00004d79 00001b59 0000f409
+00004d81 00001927 0000d9b1
+00004d89 00002102 0000cab2
+00004d91 000030cb 0000a3c6
+00004d99 0000345d 000069c4
+00004da1 00003b86 0000359e
+00004da9 00002be7 000017d6
+00004db1 000026e9 00000000
+00004db9 00002149 0000007e
+00004dc1 000037c2 00000e20
+00004dc9 00004b76 000019b8
+00004dd1 00006f3c 00002ab8
+00004dd9 000095f7 00002539
+00004de1 0000ac13 00001b79
+00004de9 0000c148 00000005
+00004df1 0000c0cc 00000000
+00004df9 0000c54c 00000e03
+00004e01 0000db3b 000025fd
+00004e09 0000e8a7 00003e8a
+00004e11 0000f5a3 00005596
+00004e19 0000fe4c 00007013
+00004e21 0000ffff 00008654
+00004e29 0000f820 000098fc
+00004e31 0000f0fe 0000b981
+00004e39 0000ee48 0000eeb5
+00004e41 0000e6ce 0000ff48
+00004e49 0000e47c 0000fda1
+00004e51 0000da6a 0000e6ac
+00004e59 0000bed9 0000c713
+00004e61 00009caf 0000bf7f
+00004e69 000072fd 0000c4ae
+00004e71 0000442f 0000da6b
+00004e79 000019e3 0000f989
+00004e81 000001f8 0000ffa0
+00004e89 00000517 0000ffe4
+00004e91 00001c72 0000ecd2
+00004e99 00002ecc 0000b86c
+00004ea1 00002d31 00007b5a
+00004ea9 000018d4 00004d21
+00004eb1 000001c8 0000312a
+00004eb9 00000112 000027ae
+00004ec1 000007b6 00001be3
+00004ec9 00000bb4 000019c9
+00004ed1 0000258a 0000161e
+00004ed9 00004451 00000d07
+00004ee1 000067ef 0000103c
+00004ee9 00007ad8 00000bf3
+00004ef1 000084a0 0000079f
+00004ef9 00008d47 00000907
+00004f01 0000a21f 00001ebb
+00004f09 0000c082 0000214d
+00004f11 0000e04a 0000123c
+00004f19 0000f2bd 00000000
+00004f21 0000f642 00000000
+00004f29 0000efa9 000010a0
+00004f31 0000e272 00003318
+00004f39 0000d7fc 000059e9
+00004f41 0000d977 000089aa
+00004f49 0000f6b0 0000a44b
+00004f51 0000ffff 0000ad5c
+00004f59 0000f91a 0000ae9a
+00004f61 0000eaa1 0000bce2
+00004f69 0000da6d 0000d1c0
+00004f71 0000c249 0000e26c
+00004f79 0000a120 0000edc8
+00004f81 000081c0 0000fe7e
+00004f89 000059e3 0000ffff
+00004f91 000032d1 0000ffff
+00004f99 00002c88 0000ffff
+00004fa1 00001da2 0000fec6
+00004fa9 0000203f 0000f101
+00004fb1 00002d2d 0000c0ac
+00004fb9 00002b27 00008ca0
+00004fc1 00002137 00006310
+00004fc9 000008e9 00005907
+00004fd1 00000000 000048dc
+00004fd9 00000000 00003f3c
+00004fe1 00000000 000046b1
+00004fe9 00001698 0000488c
+00004ff1 000028f8 00004d54
+000050de 0000830c 00008212
+000050e6 000083f7 00007d53
+000050ee 00007efa 00008199
+000050f6 00007d63 0000805a
+000050fe 0000795d 000075b9
+00005106 000087ac 000080d5
+0000510e 00008267 000078f4
+00005116 000087e1 0000798a
+0000511e 00007be5 00008316
+00005126 00007a02 00007cf3
+0000512e 000076fc 00007d42
+00005136 0000880b 000081ed
+0000513e 000076c6 00007e7d
+00005146 00007b96 000082e4
+0000514e 000086de 000084ab
+00005156 000084d9 000087d0
+0000515e 0000842d 0000877c
+00005166 000073d0 00007f7c
+0000516e 00008a2d 00008773
+00005176 00007e9d 000081ba
+0000517e 00007dcc 00008707
+00005186 0000894b 000077ec
+0000518e 00008200 00008167
+00005196 000084e0 000089bb
+0000519e 0000804d 00008329
+000051a6 00008472 00007d75
+000051ae 0000811f 00007f1f
+000051b6 00008c61 00007f75
+000051be 00008225 000081b0
+000051c6 00008283 00007fa7
+000051ce 00007f77 00007f2e
+000051d6 00008052 00008118
+000051de 00008d61 00007f65
+000051e6 00007200 00007327
+000051ee 00007822 00008768
+000051f6 00008892 000088ec
+000051fe 00008933 00007e2f
+00005206 00007b2d 000083b7
+0000520e 0000830e 000084b4
+00005216 00007411 00008dbf
+0000521e 000084a8 0000848e
+00005226 00008808 000076e0
+0000522e 0000862b 00007928
+00005236 00008698 00007887
+0000523e 0000851a 000079a3
+00005246 00007cff 00007d68
+0000524e 000083d4 00007e35
+00005256 00008521 00007f61
+0000525e 00008172 0000822b
+00005266 00007f0a 00007fc7
+0000526e 00008319 00008001
+00005276 00008000 00008000
+0000527e 00008000 00008000
+00005286 00008000 00008000
+0000528e 00008000 00008000
+00005296 00008000 00008000
+0000529e 00008000 00008000
+000052a6 00008000 00008000
+000052ae 00008000 00008000
+000052b6 00008000 00008000
+000052be 00007fff 00007fff
+000052c6 00007fff 00008001
+000052ce 00007fff 00008001
+000052d6 00008001 00008000
+ffffffff ffffffff ffffffff
diff --git a/tests/cases/dac_format.stim.hex b/tests/cases/dac_format.stim.hex
new file mode 100644
index 0000000..8879666
--- /dev/null
+++ b/tests/cases/dac_format.stim.hex
@@ -0,0 +1,563 @@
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
+00002784 00000001 000012f8 00000000
+000027a4 00000001 000012fc 080b403c
+000027c4 00000001 00002000 e17a977a
+000027e4 00000001 00002004 bccbdccc
+00002804 00000001 00002008 fd61cf29
+00002824 00000001 0000200c acc765a2
+00002844 00000001 00002010 06066937
+00002864 00000001 00002014 9fc8c894
+00002884 00000001 00002018 aac9af45
+000028a4 00000001 0000201c 7a9de961
+000028c4 00000001 00002020 af001000
+000028e4 00000001 00004000 7fbfdc0d
+00002904 00000001 00004004 ffff6bbb
+00002924 00000001 00004008 b80a0000
+00002944 00000001 0000400c 00003954
+00002964 00000001 00004010 00000000
+00002984 00000001 00004014 4728ffff
+000029a4 00000001 00004018 0000ffff
+000029c4 00000001 0000401c ffff0000
+000029e4 00000001 00004020 4bdf0000
+00002a04 00000001 00004024 0000f79d
+00002a24 00000001 00004028 b9b20000
+00002a44 00000001 0000402c ffff0000
+00002a64 00000001 00004030 6d69c328
+00002a84 00000001 00004034 ffff0000
+00002aa4 00000001 00004038 ffff6649
+00002ac4 00000001 0000403c 65c30000
+00002ae4 00000001 00004040 ffff6ab1
+00002b04 00000001 00004044 6899ffff
+00002b24 00000001 00004048 ffff0000
+00002b44 00000001 0000404c 00000000
+00002b64 00000001 00004050 0000ffff
+00002b84 00000001 00004054 00001fb0
+00002ba4 00000001 00004058 0000d582
+00002bc4 00000001 0000405c 0000ffff
+00002be4 00000001 00004060 53050000
+00002c04 00000001 00004064 ffffffff
+00002c24 00000001 00004068 0000ffff
+00002c44 00000001 0000406c ffffffff
+00002c64 00000001 00004070 75fcacfd
+00002c84 00000001 00004074 0000465d
+00002ca4 00000001 00004078 0000ffff
+00002cc4 00000001 0000407c 0000ffff
+00002ce4 00000001 00004080 ffffffff
+00002d04 00000001 00004084 ffffffff
+00002d24 00000001 00004088 ffffffff
+00002d44 00000001 0000408c ffffffff
+00002d64 00000001 00004090 ffffffff
+00002d84 00000001 00004094 ffffffff
+00002da4 00000001 00004098 ffffffff
+00002dc4 00000001 0000409c ffffffff
+00002de4 00000001 000040a0 ffffffff
+00002e04 00000001 000040a4 ffffffff
+00002e24 00000001 000040a8 ffffffff
+00002e44 00000001 000040ac ffffffff
+00002e64 00000001 000040b0 ffffffff
+00002e84 00000001 000040b4 ffffffff
+00002ea4 00000001 000040b8 ffffffff
+00002ec4 00000001 000040bc ffffffff
+00002ee4 00000001 000040c0 ffffffff
+00002f04 00000001 000040c4 ffffffff
+00002f24 00000001 000040c8 ffffffff
+00002f44 00000001 000040cc ffffffff
+00002f64 00000001 000040d0 ffffffff
+00002f84 00000001 000040d4 ffffffff
+00002fa4 00000001 000040d8 ffffffff
+00002fc4 00000001 000040dc ffffffff
+00002fe4 00000001 000040e0 ffffffff
+00003004 00000001 000040e4 ffffffff
+00003024 00000001 000040e8 ffffffff
+00003044 00000001 000040ec ffffffff
+00003064 00000001 000040f0 ffffffff
+00003084 00000001 000040f4 ffffffff
+000030a4 00000001 000040f8 ffffffff
+000030c4 00000001 000040fc ffffffff
+000030e4 00000001 00004100 ffffffff
+00003104 00000001 00004104 ffffffff
+00003124 00000001 00004108 ffffffff
+00003144 00000001 0000410c ffffffff
+00003164 00000001 00004110 ffffffff
+00003184 00000001 00004114 ffffffff
+000031a4 00000001 00004118 ffffffff
+000031c4 00000001 0000411c ffffffff
+000031e4 00000001 00004120 ffffffff
+00003204 00000001 00004124 ffffffff
+00003224 00000001 00004128 ffffffff
+00003244 00000001 0000412c ffffffff
+00003264 00000001 00004130 ffffffff
+00003284 00000001 00004134 ffffffff
+000032a4 00000001 00004138 ffffffff
+000032c4 00000001 0000413c ffffffff
+000032e4 00000001 00004140 ffffffff
+00003304 00000001 00004144 ffffffff
+00003324 00000001 00004148 ffffffff
+00003344 00000001 0000414c ffffffff
+00003364 00000001 00004150 ffffffff
+00003384 00000001 00004154 ffffffff
+000033a4 00000001 00004158 ffffffff
+000033c4 00000001 0000415c ffffffff
+000033e4 00000001 00004160 ffffffff
+00003404 00000001 00004164 ffffffff
+00003424 00000001 00004168 ffffffff
+00003444 00000001 0000416c ffffffff
+00003464 00000001 00004170 ffffffff
+00003484 00000001 00004174 ffffffff
+000034a4 00000001 00004178 ffffffff
+000034c4 00000001 0000417c ffffffff
+000034e4 00000001 00004180 ffffffff
+00003504 00000001 00004184 ffffffff
+00003524 00000001 00004188 ffffffff
+00003544 00000001 0000418c ffffffff
+00003564 00000001 00004190 ffffffff
+00003584 00000001 00004194 ffffffff
+000035a4 00000001 00004198 ffffffff
+000035c4 00000001 0000419c ffffffff
+000035e4 00000001 000041a0 ffffffff
+00003604 00000001 000041a4 ffffffff
+00003624 00000001 000041a8 ffffffff
+00003644 00000001 000041ac ffffffff
+00003664 00000001 000041b0 ffffffff
+00003684 00000001 000041b4 ffffffff
+000036a4 00000001 000041b8 ffffffff
+000036c4 00000001 000041bc ffffffff
+000036e4 00000001 000041c0 ffffffff
+00003704 00000001 000041c4 ffffffff
+00003724 00000001 000041c8 ffffffff
+00003744 00000001 000041cc ffffffff
+00003764 00000001 000041d0 ffffffff
+00003784 00000001 000041d4 ffffffff
+000037a4 00000001 000041d8 ffffffff
+000037c4 00000001 000041dc ffffffff
+000037e4 00000001 000041e0 ffffffff
+00003804 00000001 000041e4 ffffffff
+00003824 00000001 000041e8 ffffffff
+00003844 00000001 000041ec ffffffff
+00003864 00000001 000041f0 ffffffff
+00003884 00000001 000041f4 ffffffff
+000038a4 00000001 000041f8 ffffffff
+000038c4 00000001 000041fc ffffffff
+000038e4 00000001 00004200 ffffffff
+00003904 00000001 00004204 ffffffff
+00003924 00000001 00004208 ffffffff
+00003944 00000001 0000420c ffffffff
+00003964 00000001 00004210 ffffffff
+00003984 00000001 00004214 ffffffff
+000039a4 00000001 00004218 ffffffff
+000039c4 00000001 0000421c ffffffff
+000039e4 00000001 00004220 ffffffff
+00003a04 00000001 00004224 ffffffff
+00003a24 00000001 00004228 ffffffff
+00003a44 00000001 0000422c ffffffff
+00003a64 00000001 00000018 e60e726a
+00003a84 00000001 0000001c 1b02c817
+00003aa4 00000001 00000020 00002000
+00003ac4 00000001 00000004 0000000c
+00003c10 00000001 00000004 0000000d
+00004491 00000003 00000000 00000000
+00004495 00000004 00000000 00000000
+00004502 00000006 00000004 0000001d
+00004504 00000002 00000004 0000001d
+00004540 00000006 00000004 0000000d
+00004542 00000002 00000004 0000000d
+00004584 00000006 00000004 0000001d
+00004586 00000002 00000004 0000001d
+000045be 00000006 00000004 0000000d
+00004606 00000006 00000004 0000001d
+0000463c 00000006 00000004 0000000d
+00004688 00000006 00000004 0000001d
+000046ba 00000006 00000004 0000000d
+00004718 00000003 00000000 00000000
+0000471c 00000004 00000000 00000000
+00004732 00000006 00000004 0000001d
+00004768 00000006 00000004 0000000d
+000047aa 00000006 00000004 0000001d
+000047e6 00000006 00000004 0000000d
+0000482c 00000006 00000004 0000001d
+00004864 00000006 00000004 0000000d
+000048ae 00000006 00000004 0000001d
+000048e2 00000006 00000004 0000000d
+00004930 00000006 00000004 0000001d
+00004fdd 00000003 00000000 00000000
+00004fe1 00000004 00000000 00000000
+00004fe4 00000003 00000000 00000000
+00004fe8 00000004 00000000 00000000
+00004feb 00000003 00000000 00000000
+00004fef 00000004 00000000 00000000
+00004ff0 00000001 00000004 00000011
+00004ff2 00000003 00000000 00000000
+00004ff6 00000004 00000000 00000000
+00004ff9 00000003 00000000 00000000
+00004ffd 00000004 00000000 00000000
+00005000 00000003 00000000 00000000
+00005004 00000004 00000000 00000000
+00005007 00000003 00000000 00000000
+0000500b 00000004 00000000 00000000
+0000500e 00000003 00000000 00000000
+00005012 00000004 00000000 00000000
+00005015 00000003 00000000 00000000
+00005019 00000004 00000000 00000000
+0000501c 00000003 00000000 00000000
+00005020 00000004 00000000 00000000
+00005023 00000003 00000000 00000000
+00005027 00000004 00000000 00000000
+0000502a 00000003 00000000 00000000
+0000502e 00000004 00000000 00000000
+00005031 00000003 00000000 00000000
+00005035 00000004 00000000 00000000
+00005038 00000003 00000000 00000000
+0000503c 00000004 00000000 00000000
+0000503f 00000003 00000000 00000000
+00005043 00000004 00000000 00000000
+00005046 00000003 00000000 00000000
+0000504a 00000004 00000000 00000000
+0000504d 00000003 00000000 00000000
+00005051 00000004 00000000 00000000
+00005054 00000003 00000000 00000000
+00005058 00000004 00000000 00000000
+0000505b 00000003 00000000 00000000
+0000505f 00000004 00000000 00000000
+00005062 00000003 00000000 00000000
+00005066 00000004 00000000 00000000
+00005069 00000003 00000000 00000000
+0000506d 00000004 00000000 00000000
+00005070 00000003 00000000 00000000
+00005074 00000004 00000000 00000000
+00005077 00000003 00000000 00000000
+0000507b 00000004 00000000 00000000
+0000507e 00000003 00000000 00000000
+00005082 00000004 00000000 00000000
+00005085 00000003 00000000 00000000
+00005089 00000004 00000000 00000000
+0000508c 00000003 00000000 00000000
+00005090 00000004 00000000 00000000
+00005093 00000003 00000000 00000000
+00005097 00000004 00000000 00000000
+0000509a 00000003 00000000 00000000
+0000509e 00000004 00000000 00000000
+000050a1 00000003 00000000 00000000
+000050a5 00000004 00000000 00000000
+000050a8 00000003 00000000 00000000
+000050ac 00000004 00000000 00000000
+000050af 00000003 00000000 00000000
+000050b3 00000004 00000000 00000000
+000050b6 00000003 00000000 00000000
+000050ba 00000004 00000000 00000000
+000050bd 00000003 00000000 00000000
+000050c1 00000004 00000000 00000000
+000052da 00000005 00000000 00000000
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

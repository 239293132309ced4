diff -ruN a/tests/cases/banks/stim.hex b/tests/cases/banks/stim.hex
--- a/tests/cases/banks/stim.hex
+++ b/tests/cases/banks/stim.hex
@@ -4,7 +4,7 @@
 0800000100640002
 08000002ff9c0004
 0800000300320001
-0200ffff00005a02
+0200ffff00005a03
 0100000000040000
 0100000000050000
 0100000000060000
@@ -14,7 +14,7 @@
 0100000000020003
 0100000000010001
 0b000000000002bc
-02000f0700030f02
+02000f2700030f02
 0300000000000000
 0325020300000000
 0332000300000001
@@ -25,6 +25,7 @@
 0200ffff00140002
 0200ffff0015026a
 0200ffff00160000
+0200002000030000
 0100000000110000
 0100000000120000
 0100000000130000
@@ -47,5 +48,6 @@
 0200ffff00140001
 0200ffff00150000
 0200ffff00160000
+0200002000030000
 0200ffff00100002
 0f00000000000000
diff -ruN a/tests/cases/drops/stim.hex b/tests/cases/drops/stim.hex
--- a/tests/cases/drops/stim.hex
+++ b/tests/cases/drops/stim.hex
@@ -4,7 +4,7 @@
 0800000100640002
 08000002ff9c0004
 0800000300000001
-0200ffff00005a02
+0200ffff00005a03
 0100000000040000
 0100000000050000
 0100000000060000
@@ -14,20 +14,26 @@
 0100000000020000
 0100000000010003
 0b000000000002bc
-02000f0700030f00
+02000f2700030f00
 0200ffff00160000
+0200002000030000
 0300000000000000
 0900000000000000
 0200ffff00160008
+0200002000030020
 0200ffff00120001
 010000000016ffff
 0200ffff00160000
+0200002000030000
 0100000000010002
 0300000000000001
 0900000000000000
 0200ffff00160009
+0200002000030020
 0200ffff00120002
 0100000000160000
+0200ffff00160000
+0200002000030000
 0400000000000000
 03e8000000000000
 0100000000010003
@@ -39,32 +45,43 @@
 0200ffff00140000
 0200ffff00150002
 0200ffff00160000
+0200002000030000
 0100000000010002
 0300000000000003
 0900000000000000
 0200ffff00160001
+0200002000030020
 0200ffff00120003
 0100000000160055
+0200ffff00160000
+0200002000030000
 0100000000010003
 0100000000010103
 0300000000000004
 0900000000000000
 0200ffff00160002
+0200002000030020
 0200ffff00120004
 0100000000160000
+0200ffff00160000
+0200002000030000
 0100000000010002
 0300000000000005
 0900000000000000
 0200ffff00160003
+0200002000030020
 0200ffff00120005
 0600000000000000
 0100000000160000
+0200ffff00160000
+0200002000030000
 0100000000010003
 0100000000020001
 0300000000000006
 0300000000000007
 0900000000000000
 0200ffff00160002
+0200002000030020
 0200ffff00120006
 0600000000000001
 0200ffff00110002
@@ -73,6 +90,7 @@
 0200ffff00140000
 0200ffff0015000e
 0200ffff00160002
+0200002000030020
 0100000000020000
 0100000000110000
 0100000000120000
@@ -83,97 +101,138 @@
 0300000400000008
 0900000000000000
 0200ffff00160e10
+0200002000030020
 0200ffff00120001
 0300020400000009
 0900000000000000
 0200ffff00160b10
+0200002000030020
 0200ffff00120002
 0100000000010002
 030000000000000a
 0900000000000000
 0200ffff00160b11
+0200002000030020
 0200ffff00120003
 0100000000010003
 030001040000000b
 0900000000000000
 0200ffff00160d11
+0200002000030020
 0200ffff00120004
 030003040000000c
 0900000000000000
 0200ffff00160711
+0200002000030020
 0200ffff00120005
 0100000000160000
+0200ffff00160000
+0200002000030000
 08000001006400a2
 030000000000000d
 0b000000000000fa
 0200ffff00160d10
+0200002000030020
 0900000000000000
 0200ffff00160210
+0200002000030020
 0800000100640002
 0200ffff00120007
 0100000000160000
+0200ffff00160000
+0200002000030000
 08000002ff9c00a2
 030200050000000e
 0b000000000000fa
 0200ffff00160b10
+0200002000030020
 0900000000000000
 0200ffff00160410
+0200002000030020
 08000002ff9c0004
 0100000000160000
+0200ffff00160000
+0200002000030000
 08000002ff9c00a2
 030300050000000f
 0b000000000000fa
 0200ffff00160b10
+0200002000030020
 0900000000000000
 0200ffff00160410
+0200002000030020
 08000002ff9c0004
 0100000000160000
+0200ffff00160000
+0200002000030000
 08000003000000a2
 0302010500000010
 0b000000000000fa
 0200ffff00160710
+0200002000030020
 0900000000000000
 0200ffff00160810
+0200002000030020
 0800000300000001
 0100000000160000
+0200ffff00160000
+0200002000030000
 08000003000000a2
 0303010500000011
 0b000000000000fa
 0200ffff00160710
+0200002000030020
 0900000000000000
 0200ffff00160810
+0200002000030020
 0800000300000001
 0100000000160000
+0200ffff00160000
+0200002000030000
 08000000000000a2
 0302020500000012
 0b000000000000fa
 0200ffff00160e10
+0200002000030020
 0900000000000000
 0200ffff00160110
+0200002000030020
 0800000000000000
 0100000000160000
+0200ffff00160000
+0200002000030000
 08000000000000a2
 0303020500000013
 0b000000000000fa
 0200ffff00160e10
+0200002000030020
 0900000000000000
 0200ffff00160110
+0200002000030020
 0800000000000000
 0100000000160000
+0200ffff00160000
+0200002000030000
 08000001006400a2
 0302030500000014
 0b000000000000fa
 0200ffff00160d10
+0200002000030020
 0900000000000000
 0200ffff00160210
+0200002000030020
 0800000100640002
 0100000000160000
+0200ffff00160000
+0200002000030000
 08000001006400a2
 0303030500000015
 0b000000000000fa
 0200ffff00160d10
+0200002000030020
 0900000000000000
 0200ffff00160210
+0200002000030020
 0800000100640002
 0200ffff00120017
 0200ffff00180000
@@ -182,27 +241,35 @@
 0200ffff001b0000
 0c0000020000007d
 0200ffff00160210
+0200002000030020
 0200ffff00010003
 0c0000010000007d
 0200ffff00160000
+0200002000030000
 0100000000010001
 0300000000000016
 0900000000000000
 0200ffff00160004
+0200002000030020
 0200ffff00120001
+0100000000160000
+0200ffff00160000
+0200002000030000
 0c0000010000007d
 0300000000000017
 0900000000000000
 0200ffff00160005
+0200002000030020
 0200ffff00120001
 0c0000010000007d
 0100000000010003
 0300000000000018
 0900000000000000
 0200ffff0016000c
+0200002000030020
 0200ffff00120001
 0b000000000002bc
-0200ffff00005a02
+0200ffff00005a03
 0100000000080008
 0400000000000000
 07d0000000000000
@@ -216,6 +283,7 @@
 0200ffff00140000
 0200ffff00150005
 0200ffff0016000c
+0200002000030020
 0200ffff00100001
 0200ffff00180000
 0200ffff00190000
diff -ruN a/tests/cases/gyro/stim.hex b/tests/cases/gyro/stim.hex
--- a/tests/cases/gyro/stim.hex
+++ b/tests/cases/gyro/stim.hex
@@ -4,7 +4,7 @@
 08000001fed40008
 08000002012c0000
 0800000300000005
-0200ffff00005a02
+0200ffff00005a03
 0100000000042ee0
 0100000000050bb8
 010000000006f63c
@@ -14,7 +14,7 @@
 0100000000020002
 0100000000010003
 0b000000000002bc
-02000f0700030f00
+02000f2700030f00
 0400000000000000
 4e206fb8011eff6a
 0400000000000000
@@ -25,7 +25,7 @@
 012c04b0fce000fa
 0400000000000000
 05dc000000000000
-0200000200030002
+0200002200030002
 0300000000000000
 0300000000000001
 0600000000000000
@@ -38,6 +38,7 @@
 0200ffff00140000
 0200ffff0015066d
 0200ffff00160000
+0200002000030000
 0b00000000000064
 0400000000000000
 2328b1e002bc8ad0
@@ -62,6 +63,7 @@
 0200ffff00140000
 0200ffff0015360c
 0200ffff00160000
+0200002000030000
 0200ffff00100002
 0100000000110000
 0100000000120000
@@ -99,6 +101,7 @@
 0200ffff00140000
 0200ffff00158ddf
 0200ffff00160000
+0200002000030000
 0200ffff00100003
 0100000000110000
 0100000000120000
@@ -157,6 +160,7 @@
 0200ffff00140000
 0200ffff001501af
 0200ffff00160000
+0200002000030000
 0100000000050bb8
 0100000000060bb8
 0400000000000000
@@ -183,5 +187,6 @@
 0200ffff00140000
 0200ffff00152549
 0200ffff00160000
+0200002000030000
 0200ffff00100006
 0f00000000000000
diff -ruN a/tests/cases/lanes/stim.hex b/tests/cases/lanes/stim.hex
--- a/tests/cases/lanes/stim.hex
+++ b/tests/cases/lanes/stim.hex
@@ -4,7 +4,7 @@
 08000001fed40003
 08000002012c0001
 0800000300640006
-0200ffff00005a02
+0200ffff00005a03
 0100000000040000
 0100000000050000
 0100000000060000
@@ -14,22 +14,22 @@
 0100000000020000
 0100000000010001
 0b000000000002bc
-02000f0700030f02
+02000f2700030f02
 0301000800000000
 0900000000000000
-0200ffff00180077
+0200ffff001800ff
 0340000800000001
 0900000000000000
-0200ffff001800b7
+0200ffff001800ff
 0373010800000002
 0900000000000000
 0200ffff00190075
 031e020800000003
 0900000000000000
-0200ffff001a0072
+0200ffff001a00ff
 0361030800000004
 0900000000000000
-0200ffff001b0017
+0200ffff001b00ff
 0364000600000005
 0900000000000000
 0300000000000006
@@ -40,6 +40,7 @@
 0200ffff0014014d
 0200ffff00150293
 0200ffff00160000
+0200002000030000
 0100000000110000
 0100000000120000
 0100000000130000
@@ -93,10 +94,10 @@
 0200ffff00120000
 0200ffff00130001
 0200ffff00140000
-0200ffff001801b7
+0200ffff001801ff
 0200ffff00190175
-0200ffff001a0172
-0200ffff001b0117
+0200ffff001a01ff
+0200ffff001b01ff
 0100000000010101
 0600000000000001
 0200ffff00100002
@@ -120,10 +121,11 @@
 0200ffff00140000
 0200ffff00150022
 0200ffff00160000
-0200ffff001801b7
+0200002000030000
+0200ffff001801ff
 0200ffff00190175
-0200ffff001a0172
-0200ffff001b0117
+0200ffff001a01ff
+0200ffff001b01ff
 0900000000000000
 0332020a0000000e
 0b0000000000047e
@@ -135,10 +137,11 @@
 0200ffff00140000
 0200ffff00150040
 0200ffff00160000
-0200ffff001801b7
+0200002000030000
+0200ffff001801ff
 0200ffff00190175
-0200ffff001a0172
-0200ffff001b0117
+0200ffff001a01ff
+0200ffff001b01ff
 0900000000000000
 0100000000110000
 0100000000120000
@@ -163,9 +166,10 @@
 0200ffff00140000
 0200ffff00150277
 0200ffff00160000
-0200ffff001802b7
+0200002000030000
+0200ffff001802ff
 0200ffff00190275
-0200ffff001a0272
-0200ffff001b0217
+0200ffff001a02ff
+0200ffff001b02ff
 0200ffff00100005
 0f00000000000000
diff -ruN a/tests/cases/netlist/fast/stim.hex b/tests/cases/netlist/fast/stim.hex
--- a/tests/cases/netlist/fast/stim.hex
+++ b/tests/cases/netlist/fast/stim.hex
@@ -4,7 +4,7 @@
 08000001012c0000
 08000002012c0000
 08000003012c0000
-0200ffff00005a02
+0200ffff00005a03
 0100000000040000
 0100000000050000
 0100000000060000
@@ -14,7 +14,7 @@
 0100000000020001
 0100000000010001
 0b000000000002bc
-02000f0700030f02
+02000f2700030f02
 08000000012c0000
 08000001012c0012
 08000002012c0009
@@ -30,6 +30,7 @@
 0200ffff00140000
 0200ffff00150000
 0200ffff00160000
+0200002000030000
 0200ffff000d0000
 0200ffff00100001
 0200ffff000a0000
@@ -54,6 +55,7 @@
 0200ffff00140000
 0200ffff001516c7
 0200ffff00160000
+0200002000030000
 0200ffff000d0000
 0200ffff00100002
 0200ffff000a2000
@@ -78,6 +80,7 @@
 0200ffff00140000
 0200ffff001516c7
 0200ffff00160000
+0200002000030000
 0200ffff000d0000
 0200ffff00100003
 0200ffff000a0000
@@ -102,6 +105,7 @@
 0200ffff00140000
 0200ffff00152dc0
 0200ffff00160000
+0200002000030000
 0200ffff000d0000
 0200ffff00100004
 0200ffff000a2000
diff -ruN a/tests/cases/netlist/gyro/stim.hex b/tests/cases/netlist/gyro/stim.hex
--- a/tests/cases/netlist/gyro/stim.hex
+++ b/tests/cases/netlist/gyro/stim.hex
@@ -4,7 +4,7 @@
 08000001fed40000
 08000002fed40000
 08000003012c0000
-0200ffff00005a02
+0200ffff00005a03
 0100000000047530
 0100000000051770
 010000000006ec78
@@ -14,7 +14,7 @@
 0100000000020001
 0100000000010003
 0b000000000002bc
-02000f0700030f00
+02000f2700030f00
 0300000000000000
 0900000000000000
 0200ffff00110000
@@ -23,7 +23,8 @@
 0200ffff00140000
 0200ffff00150000
 0200ffff00160008
-0200000200030000
+0200002000030020
+0200002200030020
 0400000000000000
 0bb8465003840190
 0400000000000000
@@ -47,6 +48,7 @@
 0200ffff00140000
 0200ffff00150850
 0200ffff00160008
+0200002000030020
 0200ffff000d0000
 0200ffff00100001
 0200ffff000a075c
@@ -79,6 +81,7 @@
 0200ffff00140000
 0200ffff00150d41
 0200ffff00160008
+0200002000030020
 0200ffff000d0000
 0200ffff00100002
 0200ffff000a0204
@@ -111,6 +114,7 @@
 0200ffff00140000
 0200ffff001514f3
 0200ffff00160008
+0200002000030020
 0200ffff000d0000
 0200ffff00100003
 0200ffff000a0398
@@ -143,6 +147,7 @@
 0200ffff00140000
 0200ffff00151f63
 0200ffff00160008
+0200002000030020
 0200ffff000d0000
 0200ffff00100004
 0200ffff000a02a3
diff -ruN a/tests/cases/netlist/mixed/stim.hex b/tests/cases/netlist/mixed/stim.hex
--- a/tests/cases/netlist/mixed/stim.hex
+++ b/tests/cases/netlist/mixed/stim.hex
@@ -4,7 +4,7 @@
 08000001fed40000
 08000002012c0000
 08000003fed40000
-0200ffff00005a02
+0200ffff00005a03
 0100000000040000
 0100000000050000
 0100000000060000
@@ -14,7 +14,7 @@
 0100000000020001
 0100000000010001
 0b000000000002bc
-02000f0700030f02
+02000f2700030f02
 08000000012c0000
 08000001fed40012
 08000002012c0000
@@ -30,6 +30,7 @@
 0200ffff00140000
 0200ffff00150000
 0200ffff00160000
+0200002000030000
 0200ffff000d0000
 0200ffff00100001
 0200ffff000a0000
@@ -54,6 +55,7 @@
 0200ffff00140000
 0200ffff00151709
 0200ffff00160000
+0200002000030000
 0200ffff000d0000
 0200ffff00100002
 0200ffff000a2000
@@ -78,6 +80,7 @@
 0200ffff00140000
 0200ffff00151709
 0200ffff00160000
+0200002000030000
 0200ffff000d0000
 0200ffff00100003
 0200ffff000a0000
@@ -102,6 +105,7 @@
 0200ffff00140000
 0200ffff00152e4c
 0200ffff00160000
+0200002000030000
 0200ffff000d0000
 0200ffff00100004
 0200ffff000a2000
diff -ruN a/tests/cases/netlist/slow/stim.hex b/tests/cases/netlist/slow/stim.hex
--- a/tests/cases/netlist/slow/stim.hex
+++ b/tests/cases/netlist/slow/stim.hex
@@ -4,7 +4,7 @@
 08000001fed40000
 08000002fed40000
 08000003fed40000
-0200ffff00005a02
+0200ffff00005a03
 0100000000040000
 0100000000050000
 0100000000060000
@@ -14,7 +14,7 @@
 0100000000020001
 0100000000010001
 0b000000000002bc
-02000f0700030f02
+02000f2700030f02
 08000000fed40012
 08000001fed40000
 08000002fed40000
@@ -30,6 +30,7 @@
 0200ffff00140000
 0200ffff00150000
 0200ffff00160000
+0200002000030000
 0200ffff000d0000
 0200ffff00100001
 0200ffff000a0000
@@ -54,6 +55,7 @@
 0200ffff00140000
 0200ffff00151724
 0200ffff00160000
+0200002000030000
 0200ffff000d0000
 0200ffff00100002
 0200ffff000a2000
@@ -78,6 +80,7 @@
 0200ffff00140000
 0200ffff00151724
 0200ffff00160000
+0200002000030000
 0200ffff000d0000
 0200ffff00100003
 0200ffff000a0000
@@ -102,6 +105,7 @@
 0200ffff00140000
 0200ffff00152e9b
 0200ffff00160000
+0200002000030000
 0200ffff000d0000
 0200ffff00100004
 0200ffff000a2000
diff -ruN a/tests/cases/pose_step/stim.hex b/tests/cases/pose_step/stim.hex
--- a/tests/cases/pose_step/stim.hex
+++ b/tests/cases/pose_step/stim.hex
@@ -4,7 +4,7 @@
 08000001012c0000
 0800000200640009
 08000003ff380002
-0200ffff00005a02
+0200ffff00005a03
 0100000000040000
 0100000000050000
 0100000000060000
@@ -14,7 +14,7 @@
 0100000000020008
 0100000000010001
 0b000000000002bc
-02000f0700030f02
+02000f2700030f02
 0100000000070000
 0100000000080008
 0100000000090008
@@ -62,6 +62,7 @@
 0200ffff00140000
 0200ffff00158968
 0200ffff00160000
+0200002000030000
 0200ffff000a4000
 0200ffff000bff60
 0200ffff000c0060
@@ -97,6 +98,7 @@
 0200ffff00140000
 0200ffff001509ad
 0200ffff00160210
+0200002000030020
 0100000000110000
 0100000000120000
 0100000000130000
@@ -124,6 +126,7 @@
 0200ffff00140000
 0200ffff00150ece
 0200ffff00160810
+0200002000030020
 0100000000110000
 0100000000120000
 0100000000130000
@@ -151,6 +154,7 @@
 0200ffff00140000
 0200ffff00150a15
 0200ffff00160410
+0200002000030020
 0100000000110000
 0100000000120000
 0100000000130000
@@ -178,6 +182,7 @@
 0200ffff00140000
 0200ffff00150eaa
 0200ffff00160110
+0200002000030020
 0100000000110000
 0100000000120000
 0100000000130000
@@ -205,6 +210,7 @@
 0200ffff00140000
 0200ffff0015090d
 0200ffff00160210
+0200002000030020
 0100000000110000
 0100000000120000
 0100000000130000
diff -ruN a/tests/cases/readout/stim.hex b/tests/cases/readout/stim.hex
--- a/tests/cases/readout/stim.hex
+++ b/tests/cases/readout/stim.hex
@@ -4,7 +4,7 @@
 0800000100c80003
 08000002ff380006
 0800000300000001
-0200ffff00005a02
+0200ffff00005a03
 0100000000040000
 0100000000050000
 0100000000060000
@@ -14,7 +14,7 @@
 0100000000020000
 0100000000010001
 0b000000000002bc
-02000f0700030f02
+02000f2700030f02
 0300000000000000
 0900000000000000
 0100000000010101
@@ -29,6 +29,7 @@
 0200ffff00140000
 0200ffff001500f4
 0200ffff00160000
+0200002000030000
 0300000000000002
 0b00000000000578
 0100000000010101
@@ -40,6 +41,7 @@
 0200ffff00140000
 0200ffff00150152
 0200ffff00160002
+0200002000030020
 0300000000000004
 0b00000000000a8c
 0100000000010101
@@ -50,6 +52,7 @@
 0200ffff00140000
 0200ffff001501c4
 0200ffff00160002
+0200002000030020
 0100000000020001
 0100000000070000
 0100000000080008
@@ -62,6 +65,7 @@
 0200ffff00140000
 0200ffff001501d1
 0200ffff00160002
+0200002000030020
 0200ffff000a0000
 0200ffff000b0020
 0200ffff000ce040
@@ -76,6 +80,7 @@
 0200ffff00140000
 0200ffff001501dd
 0200ffff00160002
+0200002000030020
 0200ffff000a0000
 0200ffff000b0000
 0200ffff000ce060
@@ -90,6 +95,7 @@
 0200ffff00140000
 0200ffff001501dd
 0200ffff00160002
+0200002000030020
 0200ffff000a0000
 0200ffff000bffe0
 0200ffff000ce800
@@ -107,6 +113,7 @@
 0200ffff00140000
 0200ffff001501de
 0200ffff00160002
+0200002000030020
 0200ffff00100008
 0200ffff000d0000
 0f00000000000000
diff -ruN a/tests/cases/resets/stim.hex b/tests/cases/resets/stim.hex
--- a/tests/cases/resets/stim.hex
+++ b/tests/cases/resets/stim.hex
@@ -4,7 +4,7 @@
 08000001ff9c0005
 0800000200640002
 0800000300000007
-0200ffff00005a02
+0200ffff00005a03
 0100000000040000
 0100000000050000
 0100000000060000
@@ -14,7 +14,7 @@
 0100000000020002
 0100000000010001
 0b000000000002bc
-02000f0700030f02
+02000f2700030f02
 0300000000000000
 0300000000000001
 0b000000000005dc
@@ -28,6 +28,7 @@
 0200ffff00140000
 0200ffff00150094
 0200ffff00160000
+0200002000030000
 0100000000110000
 0100000000120000
 0100000000130000
@@ -39,25 +40,25 @@
 0300000000000002
 0b000000000005dc
 0c00000400000050
-02000f0000030f00
+02000f2000030f00
 0300000000000003
 0900000000000000
 0300000000000002
 0b000000000005dc
 0c00000800000050
-02000f0000030f00
+02000f2000030f00
 0300000000000004
 0900000000000000
 0300000000000002
 0b000000000005dc
 0c00001000000050
-02000f0000030f00
+02000f2000030f00
 0300000000000005
 0900000000000000
 0300000000000002
 0b000000000005dc
 0c00002000000050
-02000f0000030f00
+02000f2000030f00
 0300000000000006
 0900000000000000
 0200ffff00110008
@@ -66,6 +67,7 @@
 0200ffff00140000
 0200ffff001500f6
 0200ffff00160000
+0200002000030000
 0200ffff00180000
 0200ffff00190000
 0200ffff001a0000
@@ -75,7 +77,7 @@
 0300000000000007
 0b000000000005dc
 0c0000010000007d
-0200ffff00005a02
+0200ffff00005a03
 0200ffff00010000
 0200ffff00100000
 0200ffff00110000
@@ -88,7 +90,7 @@
 0100000000020002
 0100000000010001
 0b000000000002bc
-02000f0100030f00
+02000f2100030f00
 0300000000000008
 0300000000000009
 0600000000000002
@@ -98,6 +100,7 @@
 0200ffff00140000
 0200ffff00150070
 0200ffff00160000
+0200002000030000
 0200ffff00100001
 0200ffff00180000
 0200ffff00190000
@@ -128,13 +131,14 @@
 0200ffff00140000
 0200ffff00150036
 0200ffff00160000
+0200002000030000
 030000000000000d
 0900000000000000
 0100000000010101
 0d00012c00000004
 0c0000010000007d
 0200ffff00100000
-02000f0000030f00
+02000f2000030f00
 0100000000040000
 0100000000050000
 0100000000060000
@@ -154,5 +158,6 @@
 0200ffff00140000
 0200ffff00150042
 0200ffff00160000
+0200002000030000
 0200ffff00100001
 0f00000000000000
diff -ruN a/tests/cases/rotated/stim.hex b/tests/cases/rotated/stim.hex
--- a/tests/cases/rotated/stim.hex
+++ b/tests/cases/rotated/stim.hex
@@ -4,7 +4,7 @@
 08000001ff9c0005
 08000002012c0012
 08000003fed40000
-0200ffff00005a02
+0200ffff00005a03
 0100000000040000
 0100000000050000
 0100000000060000
@@ -14,7 +14,7 @@
 0100000000020010
 0100000000010001
 0b000000000002bc
-02000f0700030f02
+02000f2700030f02
 0a00000000000001
 0300000000000000
 0300000000000001
@@ -40,6 +40,7 @@
 0200ffff00140000
 0200ffff0015ffff
 0200ffff00160000
+0200002000030000
 0200ffff00100001
 0200ffff000a2000
 0200ffff000b0060
@@ -68,6 +69,7 @@
 0200ffff00140000
 0200ffff0015ffff
 0200ffff00160000
+0200002000030000
 01000000000709fc
 0100000000080018
 010000000009ffd8
@@ -87,6 +89,7 @@
 0200ffff00140000
 0200ffff0015ffff
 0200ffff00160000
+0200002000030000
 01000000000712e4
 0100000000080018
 010000000009ffd8
@@ -106,6 +109,7 @@
 0200ffff00140000
 0200ffff0015ffff
 0200ffff00160000
+0200002000030000
 010000000007ed1c
 0100000000080018
 010000000009ffd8
@@ -125,6 +129,7 @@
 0200ffff00140000
 0200ffff0015ffff
 0200ffff00160000
+0200002000030000
 0100000000071a38
 0100000000080018
 010000000009ffd8
@@ -144,6 +149,7 @@
 0200ffff00140000
 0200ffff0015ffff
 0200ffff00160000
+0200002000030000
 010000000007e000
 0100000000080018
 010000000009ffd8
@@ -163,6 +169,7 @@
 0200ffff00140000
 0200ffff0015ffff
 0200ffff00160000
+0200002000030000
 0200ffff00100007
 0200ffff00180000
 0200ffff00190000
diff -ruN a/tests/cases/sof/stim.hex b/tests/cases/sof/stim.hex
--- a/tests/cases/sof/stim.hex
+++ b/tests/cases/sof/stim.hex
@@ -4,7 +4,7 @@
 08000001ff9c0000
 0800000200320000
 08000003ffce0000
-0200ffff00005a02
+0200ffff00005a03
 0100000000040000
 0100000000050000
 0100000000060000
@@ -14,7 +14,7 @@
 0100000000020000
 0100000000010001
 0b000000000002bc
-02000f0700030f02
+02000f2700030f02
 0300000000000000
 0300020100000001
 0300000000000002
@@ -54,6 +54,7 @@
 0200ffff00140002
 0200ffff00150013
 0200ffff00160711
+0200002000030020
 0200ffff000d000b
 0200ffff00180000
 0200ffff00190000
diff -ruN a/tests/cases/weights/stim.hex b/tests/cases/weights/stim.hex
--- a/tests/cases/weights/stim.hex
+++ b/tests/cases/weights/stim.hex
@@ -4,7 +4,7 @@
 0800000100640000
 08000002ff9c0006
 0800000300320002
-0200ffff00005a02
+0200ffff00005a03
 0100000000040000
 0100000000050000
 0100000000060000
@@ -14,7 +14,7 @@
 0100000000020002
 0100000000010001
 0b000000000002bc
-02000f0700030f02
+02000f2700030f02
 0100000000010001
 0100000000070000
 0100000000080020
@@ -39,6 +39,7 @@
 0200ffff00140000
 0200ffff001501e7
 0200ffff00160000
+0200002000030000
 0100000000110000
 0100000000120000
 0100000000130000
@@ -69,6 +70,7 @@
 0200ffff00140000
 0200ffff00150649
 0200ffff00160000
+0200002000030000
 0100000000110000
 0100000000120000
 0100000000130000
@@ -99,6 +101,7 @@
 0200ffff00140000
 0200ffff00150c55
 0200ffff00160000
+0200002000030000
 0100000000110000
 0100000000120000
 0100000000130000
@@ -204,5 +207,6 @@
 0200ffff00140000
 0200ffff00150000
 0200ffff00160000
+0200002000030000
 0200ffff00100004
 0f00000000000000
diff -ruN a/tests/cases/workload/stim.hex b/tests/cases/workload/stim.hex
--- a/tests/cases/workload/stim.hex
+++ b/tests/cases/workload/stim.hex
@@ -4,7 +4,7 @@
 08000001012c0012
 08000002ff6a0007
 08000003012c000c
-0200ffff00005a02
+0200ffff00005a03
 0100000000040000
 0100000000050000
 0100000000060000
@@ -14,7 +14,7 @@
 0100000000020010
 0100000000010001
 0b000000000002bc
-02000f0700030f02
+02000f2700030f02
 0a00000000000001
 0300000000000000
 0300000000000001
@@ -40,6 +40,7 @@
 0200ffff00140000
 0200ffff00150720
 0200ffff00160000
+0200002000030000
 0200ffff00100001
 0200ffff000d0000
 0200ffff000a0000

diff --git a/model/melaleuca_model.py b/model/melaleuca_model.py
index a38fe58..85b3aeb 100644
--- a/model/melaleuca_model.py
+++ b/model/melaleuca_model.py
@@ -238,7 +238,7 @@ def combine(entries, thresholds):
     ]
     passes = 0
     for i in range(3):
-        if sums[i] >= thresholds[i]:
+        if sums[i] > thresholds[i]:
             passes |= 1 << i
     return 0, passes, sums[2]
 
diff --git a/rtl/combiner.sv b/rtl/combiner.sv
index ce5deb9..43e0df2 100644
--- a/rtl/combiner.sv
+++ b/rtl/combiner.sv
@@ -76,9 +76,9 @@ module combiner
   // threshold tests
   logic [2:0] pass;
 
-  assign pass[0] = ~empty1 & ($signed(sum1[0]) >= $signed(threshold0));
-  assign pass[1] = ~empty1 & ($signed(sum1[1]) >= $signed(threshold1));
-  assign pass[2] = ~empty1 & ($signed(sum1[2]) >= $signed(threshold2));
+  assign pass[0] = ~empty1 & ($signed(sum1[0]) > $signed(threshold0));
+  assign pass[1] = ~empty1 & ($signed(sum1[1]) > $signed(threshold1));
+  assign pass[2] = ~empty1 & ($signed(sum1[2]) > $signed(threshold2));
 
   pipe_reg #(.WIDTH(1 + 1 + 3 + 3 + SUM_BITS + 4 * CONE_TRACKS)) u_stage2 (
     .clk        (clk),
diff --git a/tb/melaleuca_ipt_tb.sv b/tb/melaleuca_ipt_tb.sv
index c91fa93..84c2e21 100644
--- a/tb/melaleuca_ipt_tb.sv
+++ b/tb/melaleuca_ipt_tb.sv
@@ -81,6 +81,7 @@ module melaleuca_ipt_bench #(
 
   // run settings
   string case_name = "";
+  string cases_dir = "tests/cases";
   string test_name = "";
   string idle_name = "16";
   int    idle_mode = IDLE_16;
@@ -1390,7 +1391,7 @@ module melaleuca_ipt_bench #(
     sum = '0;
     if (!empty) begin
       for (int i = 0; i < 3; i++) begin
-        pass[i] = prefix[i] >= int'(threshold[i]);
+        pass[i] = prefix[i] > int'(threshold[i]);
       end
       sum = prefix[2][17:0];
     end
@@ -1712,6 +1713,9 @@ module melaleuca_ipt_bench #(
     if (!$value$plusargs("case=%s", case_name)) begin
       case_name = "";
     end
+    if (!$value$plusargs("cases=%s", cases_dir)) begin
+      cases_dir = "tests/cases";
+    end
     if (!$value$plusargs("test=%s", test_name)) begin
       test_name = "";
     end
@@ -1755,10 +1759,11 @@ module melaleuca_ipt_bench #(
     clk_high = $floor(clk_period * 500.0 + 0.5) / 1000.0;
     clk_low = clk_period - clk_high;
     hclk_phase = real'(seed_value % 4000) / 1000.0;
-    $display("test %s case %s idle %s seed %0d: clk %0.3f ns, hclk %0.1f ns at +%0.3f ns, CONE_TRACKS %0d",
-             test_name, case_name, idle_name, seed_value, clk_period, HCLK_PERIOD, hclk_phase, CONE_TRACKS);
+    $display("test %s case %s in %s idle %s seed %0d: clk %0.3f ns, hclk %0.1f ns at +%0.3f ns, CONE_TRACKS %0d",
+             test_name, case_name, cases_dir, idle_name, seed_value, clk_period, HCLK_PERIOD, hclk_phase,
+             CONE_TRACKS);
     if (test_name != "async") begin
-      read_expect({"tests/cases/", case_name, "/expect.txt"});
+      read_expect({cases_dir, "/", case_name, "/expect.txt"});
     end
     settings_ready = 1'b1;
     progress();
@@ -1779,7 +1784,7 @@ module melaleuca_ipt_bench #(
     end else if (case_name == "") begin
       stop_fail("no +case given");
     end else begin
-      run_stim({"tests/cases/", case_name, "/stim.txt"});
+      run_stim({cases_dir, "/", case_name, "/stim.txt"});
     end
     clk_settle(8);
 
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index efce4f2..7a181cd 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -35,12 +35,15 @@ cones        555    187   Cones of 1, 3, 9 and 10 tracks, an empty cone, a cone
                           header and a cone whose sum is 0 next to an empty cone (DR-4,
                           DR-13), in the first event in each buffer, after two full events
                           and after ``rst_n``.
-saturation   570    88    One event replayed under five threshold settings: likelihoods
+saturation   746    118   One event replayed under five threshold settings: likelihoods
                           70,000, 70,000 and -60,000 against 75,000 (DR-14), sums beyond
                           and at both 18-bit limits, a saturated ``s1`` followed by an
                           unsaturated ``s2``, equal keys in mixed and all-equal cones,
                           thresholds at sum - 1, sum and sum + 1, a track with
                           ``rinv`` and ``tanl`` of -32768, and one with negative variances.
+                          A second event with sums at both limits and an empty cone is
+                          replayed with every threshold at 131071 and at -131072 (see
+                          below).
 overflow     996    187   An 11th track, a repeated and a lower cone index, a ninth header,
                           words outside an event, a one-word event, new events while one
                           buffer replays and the other is full (R2-1), a first header at
@@ -124,6 +127,33 @@ other, then reads an entry that the case never loaded. Every loaded value is
 negative and distinct, so an unloaded entry that reads as zero moves the track
 to the top of its cone.
 
+Threshold tests
+---------------
+
+A sum passes only when it is greater than its threshold. The ``saturation``
+case reaches each of the items below, and a comment in the stimulus before
+each replay names the items of that replay. ``tests/test_model.py`` checks
+that the expected file holds every item, with the pass bit shown.
+
+============================ ========================= ==================================================
+thresholds                   cones                     item
+============================ ========================= ==================================================
+11999, 19999, 24999          7                         ``s1``, ``s2`` and ``s3`` one above their
+                                                       thresholds, each passes
+12000, 20000, 25000          7                         each sum equal to its threshold, pass 0
+12001, 20001, 25001          7                         each sum one below its threshold, pass 0
+-65536, -131072, -131071     1, 3                      ``s1`` of cone 3 equal to -65536, ``s2`` of cone 1
+                                                       saturated and of cone 3 exact at -131072, all fail
+131071 for all three         0, 3, 7 (second event)    every sum saturated at 131071 in cone 0, ``s1`` in
+                                                       cone 3 and ``s2`` and ``s3`` in cone 7, and no cone
+                                                       passes
+-131072 for all three        1, 4 (second event)       every sum of cone 1 saturated at -131072 and every
+                                                       sum of cone 4 exactly -131072, pass 0
+-131072 for all three        0, 3, 5, 6, 7 (second     every other non-empty cone passes all three, among
+                             event)                    them cone 6 at -131064
+-131072 for all three        2 (second event)          the empty cone gives pass 0
+============================ ========================= ==================================================
+
 Directed sequences
 ------------------
 
diff --git a/tests/cases/cones/expect.txt b/tests/cases/cones/expect.txt
index 76c8c3a..1d0fa79 100644
--- a/tests/cases/cones/expect.txt
+++ b/tests/cases/cones/expect.txt
@@ -5,14 +5,14 @@ RES 76 0 1 7 05810 9876543201
 OVE 76
 RES 81 0 2 7 0e3c8 9187064523
 RES 86 1 3 0 00000 9876543210
-RES 91 0 4 5 00000 9876543210
+RES 91 0 4 1 00000 9876543210
 RES 96 1 5 0 00000 9876543210
 RES 101 0 6 7 0aac0 3290468175
 RES 106 0 7 7 04130 9051726843
 LAT 106 65
 RES 112 0 0 7 096b8 9201586374
 RES 117 1 1 0 00000 9876543210
-RES 122 0 2 5 00000 9876543210
+RES 122 0 2 1 00000 9876543210
 RES 127 1 3 0 00000 9876543210
 RES 132 0 4 1 3cd90 9876543102
 RES 137 0 5 7 0c198 1594820673
@@ -42,14 +42,14 @@ RES 335 0 1 7 00af0 9876543120
 OVE 335
 RES 340 0 2 7 02eb0 9250387641
 RES 345 1 3 0 00000 9876543210
-RES 350 0 4 5 00000 9876543210
+RES 350 0 4 1 00000 9876543210
 RES 355 1 5 0 00000 9876543210
 RES 360 0 6 7 04a20 0137629584
 RES 365 0 7 7 01798 9352187640
 LAT 365 65
 RES 371 0 0 7 07128 9356728041
 RES 376 1 1 0 00000 9876543210
-RES 381 0 2 5 00000 9876543210
+RES 381 0 2 1 00000 9876543210
 RES 386 1 3 0 00000 9876543210
 RES 391 0 4 7 05ba0 9876543012
 RES 396 0 5 7 05778 5024913867
@@ -61,14 +61,14 @@ RES 483 0 1 1 3b9c8 9876543120
 OVE 483
 RES 488 0 2 7 0e958 9167803452
 RES 493 1 3 0 00000 9876543210
-RES 498 0 4 5 00000 9876543210
+RES 498 0 4 1 00000 9876543210
 RES 503 1 5 0 00000 9876543210
 RES 508 0 6 7 0af18 9132546078
 RES 513 0 7 7 03520 9501278364
 LAT 513 65
 RES 519 0 0 7 05d00 9357210648
 RES 524 1 1 0 00000 9876543210
-RES 529 0 2 5 00000 9876543210
+RES 529 0 2 1 00000 9876543210
 RES 534 1 3 0 00000 9876543210
 RES 539 0 4 1 3d968 9876543210
 RES 544 0 5 7 07118 5697312048
diff --git a/tests/cases/saturation/expect.txt b/tests/cases/saturation/expect.txt
index 6371c7b..fb2ed40 100644
--- a/tests/cases/saturation/expect.txt
+++ b/tests/cases/saturation/expect.txt
@@ -18,7 +18,7 @@ RES 207 0 3 0 20000 9876543210
 RES 212 0 4 1 3fff8 9876543210
 RES 217 0 5 0 02ee0 9854726310
 RES 222 0 6 0 05dc0 9876543210
-RES 227 0 7 7 061a8 9847563210
+RES 227 0 7 0 061a8 9847563210
 LAT 227 65
 OVE 277
 RES 306 0 0 7 13880 9876543210
@@ -42,11 +42,31 @@ RES 455 0 7 0 061a8 9847563210
 LAT 455 65
 OVE 505
 RES 534 0 0 7 13880 9876543210
-RES 539 0 1 2 20000 9876543210
+RES 539 0 1 0 20000 9876543210
 RES 544 0 2 7 10000 9876543210
-RES 549 0 3 3 20000 9876543210
+RES 549 0 3 0 20000 9876543210
 RES 554 0 4 7 3fff8 9876543210
 RES 559 0 5 7 02ee0 9854726310
 RES 564 0 6 7 05dc0 9876543210
 RES 569 0 7 7 061a8 9847563210
 LAT 569 65
+OVE 593
+RES 622 0 0 0 1ffff 9876543210
+RES 627 0 1 0 20000 9876543210
+RES 632 1 2 0 00000 9876543210
+RES 637 0 3 0 3fff8 9876543210
+RES 642 0 4 0 20000 9876543210
+RES 647 0 5 0 00000 9876543210
+RES 652 0 6 0 20008 9876543210
+RES 657 0 7 0 1ffff 9876543210
+LAT 657 65
+OVE 681
+RES 710 0 0 7 1ffff 9876543210
+RES 715 0 1 0 20000 9876543210
+RES 720 1 2 0 00000 9876543210
+RES 725 0 3 7 3fff8 9876543210
+RES 730 0 4 0 20000 9876543210
+RES 735 0 5 7 00000 9876543210
+RES 740 0 6 7 20008 9876543210
+RES 745 0 7 7 1ffff 9876543210
+LAT 745 65
diff --git a/tests/cases/saturation/stim.txt b/tests/cases/saturation/stim.txt
index 8054c03..38a915b 100644
--- a/tests/cases/saturation/stim.txt
+++ b/tests/cases/saturation/stim.txt
@@ -13,28 +13,40 @@ A 10c0 ffd9fff9
 A 10c4 00090002
 A 1188 ffc30019
 A 118c 000f0001
+A 1190 ffc3001a
+A 1194 000f0001
+A 11e8 ffc10025
+A 11ec 00100000
 A 11f0 ffc10026
 A 11f4 00100000
+A 15e8 003fffdb
+A 15ec fff00000
+A 15f0 003fffda
+A 15f4 fff00000
 A 17c0 0007ffd6
 A 17c4 fffd0002
 A 17c8 0006ffd6
 A 17cc fffd0002
+A 21e0 fdc8002d
+A 21e4 3ffffd35
+A 21e8 0274fcdf
+A 21ec 0067feac
 A 2880 222eddd2
 A 2884 03e8ddd2
 A 2888 7fff2000
 A 288c e2b4e000
-A 2940 fe570342
-A 2944 fed4fd3e
-A 2948 0201ffee
-A 294c 01bd0144
-A 2cc0 fe3ffad5
-A 2cc4 ff04fe21
-A 2cc8 0111ffa1
-A 2ccc 0032fef5
+A 2940 7fff0001
+A 2944 fed4c001
+A 2948 8000c000
+A 294c 800000a1
+A 2cc0 021cffdf
+A 2cc4 ff35fd74
+A 2cc8 fd2effee
+A 2ccc 003200e1
 A 2e20 03e8012c
 A 2e24 05dc01f4
 A 2e28 03e8012c
-A 2e2c 02710341
+A 2e2c 0271ffff
 A 1840 ffefffe6
 A 1844 00040001
 A 1848 ffedffe7
@@ -45,28 +57,37 @@ A 18c0 ffd9fffa
 A 18c4 000a0000
 A 1988 ffc3001a
 A 198c 0010fffe
+A 1990 ffc3001b
+A 1994 0010fffe
 A 19e8 ffc10026
 A 19ec 0011fffe
+A 1df0 003fffdb
+A 1df4 fff10002
 A 1fc8 0006ffd7
 A 1fcc fffe0002
+A 3510 0532025b
+A 3514 3fff01dd
+A 3518 02f000db
+A 351c 021301b1
 A 3830 222ee000
 A 3834 8000ddd2
 A 3838 03e82000
 A 383c 03e8dfff
 A 3ed0 03e801f4
-A 3ed4 fe280064
+A 3ed4 7fff0064
 A 3ed8 00c8012c
 A 3edc 000001f4
-A 3ff0 00f6ff48
-A 3ff4 02ffffce
-A 3ff8 017803d3
-A 3ffc 03aa0244
+A 3ff0 03c50051
+A 3ff4 fea9ffce
+A 3ff8 02f40304
+A 3ffc 040b042c
 A 000c 000002bc
 A 0010 00002edf
 A 0014 00004e1f
 A 0018 000061a7
 A 0004 00000003
 A 0004 00000000
+# s1, s2 and s3 of cone 7 one above their thresholds
 W 1 0 0000000000000000000008411fe2f91d
 W 0 0 fe02300502d1f74afea4ffda2259f91a
 W 0 0 ff0162fd033e0592febdffd9211df90b
@@ -188,6 +209,7 @@ A 0010 00002ee0
 A 0014 00004e20
 A 0018 000061a8
 A 0004 00000002
+# s1, s2 and s3 of cone 7 equal to their thresholds, none passes
 W 1 0 0000000000000000000008421fe2f91d
 W 0 0 fe02300502d1f74afea4ffda2259f91a
 W 0 0 ff0162fd033e0592febdffd9211df90b
@@ -309,6 +331,7 @@ A 0010 00002ee1
 A 0014 00004e21
 A 0018 000061a9
 A 0004 00000002
+# s1, s2 and s3 of cone 7 one below their thresholds
 W 1 0 0000000000000000000008431fe2f91d
 W 0 0 fe02300502d1f74afea4ffda2259f91a
 W 0 0 ff0162fd033e0592febdffd9211df90b
@@ -430,6 +453,7 @@ A 0010 000124f8
 A 0014 000124f8
 A 0018 000124f8
 A 0004 00000002
+# DR-14, likelihoods 70000, 70000 and -60000 in cone 0
 W 1 0 0000000000000000000008441fe2f91d
 W 0 0 fe02300502d1f74afea4ffda2259f91a
 W 0 0 ff0162fd033e0592febdffd9211df90b
@@ -551,6 +575,7 @@ A 0010 00030000
 A 0014 00020000
 A 0018 00020001
 A 0004 00000002
+# s1 of cone 3 equal to -65536, s2 of cone 1 saturated and of cone 3 exact at -131072, both cones give 0
 W 1 0 0000000000000000000008451fe2f91d
 W 0 0 fe02300502d1f74afea4ffda2259f91a
 W 0 0 ff0162fd033e0592febdffd9211df90b
@@ -666,6 +691,198 @@ W 0 0 00000000000000000000000000000000
 W 0 0 00000000000000000000000000000000
 W 0 0 00000000000000000000000000000000
 W 0 0 00000000000000000000000000000000
-R 0010 ffff0000
+A 0004 00000001
+H
+A 0010 0001ffff
+A 0014 0001ffff
+A 0018 0001ffff
+A 0004 00000002
+# every threshold at 131071, sums saturated at 131071 in cones 0, 3 and 7, nothing passes
+W 1 0 0000000000000000000008461dfe182c
+W 0 0 ff01750303952ee7fea6fff51dbd189a
+W 0 0 0000a60203971d5dfe47ff621fb7182e
+W 0 0 fd01edfb02e3f538fed7fff61e001890
+W 1 0 000000000000000000000146e885320c
+W 0 0 020156010169a488fecf0014e9ae324b
+W 0 0 01029afe02aa16affeba0019e8b03211
+W 0 0 ff0148000096de3afebe0014e8b33217
+W 1 0 0000000000000000000002460da017d0
+W 1 0 0000000000000000000003461851be24
+W 0 0 010377030342299ffe9fffdb18babdea
+W 0 0 fd01e100031d1fa8fe93ffd9184dbe9b
+W 1 0 00000000000000000000044605f53de5
+W 0 0 fd01f7000018d9fdfe730029057a3d7b
+W 1 0 000000000000000000000546eebebe0d
+W 0 0 ff022202015e0520febbffd5f062bec7
+W 0 0 0001650000425918ff130065ee31be08
+W 0 0 00013e00003f8a4ffeac0036f052bd8c
+W 1 0 000000000000000000000646fcba31e7
+W 0 0 0303bc000030e723fe740017f9ed325c
+W 1 0 000000000000000000000746e112bdc7
+W 0 0 0103530403721296ff35ffe0e0a3bdf8
+W 0 1 ff0332000321e378fe980027e0a9be2b
+V 46 05dc fea2
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+A 0004 00000001
+H
+A 0010 00020000
+A 0014 00020000
+A 0018 00020000
+A 0004 00000002
+# every threshold at -131072, cone 1 saturated and cone 4 exact at -131072 fail, every other non-empty cone passes, empty cone 2 gives 0
+W 1 0 0000000000000000000008471dfe182c
+W 0 0 ff01750303952ee7fea6fff51dbd189a
+W 0 0 0000a60203971d5dfe47ff621fb7182e
+W 0 0 fd01edfb02e3f538fed7fff61e001890
+W 1 0 000000000000000000000147e885320c
+W 0 0 020156010169a488fecf0014e9ae324b
+W 0 0 01029afe02aa16affeba0019e8b03211
+W 0 0 ff0148000096de3afebe0014e8b33217
+W 1 0 0000000000000000000002470da017d0
+W 1 0 0000000000000000000003471851be24
+W 0 0 010377030342299ffe9fffdb18babdea
+W 0 0 fd01e100031d1fa8fe93ffd9184dbe9b
+W 1 0 00000000000000000000044705f53de5
+W 0 0 fd01f7000018d9fdfe730029057a3d7b
+W 1 0 000000000000000000000547eebebe0d
+W 0 0 ff022202015e0520febbffd5f062bec7
+W 0 0 0001650000425918ff130065ee31be08
+W 0 0 00013e00003f8a4ffeac0036f052bd8c
+W 1 0 000000000000000000000647fcba31e7
+W 0 0 0303bc000030e723fe740017f9ed325c
+W 1 0 000000000000000000000747e112bdc7
+W 0 0 0103530403721296ff35ffe0e0a3bdf8
+W 0 1 ff0332000321e378fe980027e0a9be2b
+V 47 05dc fea2
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+W 0 0 00000000000000000000000000000000
+R 0010 fffe0000
 R 0014 fffe0000
-R 0018 fffe0001
+R 0018 fffe0000
diff --git a/tests/cases/sorter/ct13/expect.txt b/tests/cases/sorter/ct13/expect.txt
index 7e25ec8..f39372c 100644
--- a/tests/cases/sorter/ct13/expect.txt
+++ b/tests/cases/sorter/ct13/expect.txt
@@ -4,24 +4,24 @@ R 25 1 1 0 00000 cba9876543210 0
 R 32 0 2 0 00000 cba9876543210 0
 R 39 0 3 0 3e0c0 cba9876543210 0
 R 46 0 4 0 00040 8a910765432bc 0
-R 53 0 5 7 1ffff cba9876543210 0
-R 60 0 6 7 1ffff cba9876543210 0
+R 53 0 5 5 1ffff cba9876543210 0
+R 60 0 6 5 1ffff cba9876543210 0
 R 67 0 7 0 20000 cba9876543210 1
 R 74 0 0 0 20000 ca82064b97531 0
 R 81 0 1 0 00090 0123456789abc 0
 R 88 0 2 0 00060 cba9876543210 0
 R 95 0 3 0 00080 0123456789abc 0
 R 102 0 4 0 00030 c90368ab45721 0
-R 109 0 5 7 13880 78a90b64132c5 0
+R 109 0 5 4 13880 78a90b64132c5 0
 R 116 0 6 0 00048 9a0178bc23654 0
-R 123 0 7 7 1ffff 2015b7843ac69 1
+R 123 0 7 5 1ffff 2015b7843ac69 1
 R 139 0 0 0 073b0 cba9876543210 0
 R 146 1 1 0 00000 cba9876543210 0
 R 153 0 2 0 00000 cba9876543210 0
 R 160 0 3 0 3e0c0 cba9876543210 0
 R 167 0 4 0 00040 8a910765432bc 0
-R 174 0 5 7 1ffff cba9876543210 0
-R 181 0 6 7 1ffff cba9876543210 0
+R 174 0 5 0 1ffff cba9876543210 0
+R 181 0 6 0 1ffff cba9876543210 0
 R 188 0 7 0 20000 cba9876543210 1
 R 204 0 0 7 073b0 cba9876543210 0
 R 211 1 1 0 00000 cba9876543210 0
@@ -30,7 +30,7 @@ R 225 0 3 7 3e0c0 cba9876543210 0
 R 232 0 4 7 00040 8a910765432bc 0
 R 239 0 5 7 1ffff cba9876543210 0
 R 246 0 6 7 1ffff cba9876543210 0
-R 253 0 7 7 20000 cba9876543210 1
+R 253 0 7 0 20000 cba9876543210 1
 R 269 0 0 7 073b0 cba9876543210 0
 R 276 1 1 0 00000 cba9876543210 0
 R 283 0 2 7 00000 cba9876543210 0
@@ -41,7 +41,7 @@ R 311 0 6 7 1ffff cba9876543210 0
 R 318 0 7 0 20000 cba9876543210 1
 R 334 0 0 7 073b0 cba9876543210 0
 R 341 1 1 0 00000 cba9876543210 0
-R 348 0 2 7 00000 cba9876543210 0
+R 348 0 2 1 00000 cba9876543210 0
 R 355 0 3 0 3e0c0 cba9876543210 0
 R 362 0 4 7 00040 8a910765432bc 0
 R 369 0 5 7 1ffff cba9876543210 0
@@ -64,20 +64,20 @@ R 490 0 5 0 37d3a 9b30124a768c5 0
 R 497 0 6 7 1ffff cba9876543201 0
 R 504 0 7 0 00030 74658ba9c3210 1
 R 520 0 0 4 13b60 506c39b724a18 0
-R 527 0 1 7 1ffff cba9754106283 0
-R 534 0 2 7 1ffff 0184a95c2b736 0
-R 541 0 3 7 13880 78a90b64132c5 0
+R 527 0 1 5 1ffff cba9754106283 0
+R 534 0 2 5 1ffff 0184a95c2b736 0
+R 541 0 3 0 13880 78a90b64132c5 0
 R 548 0 4 1 20000 cba9876543201 0
 R 555 0 5 0 37d3a 9b30124a768c5 0
-R 562 0 6 7 1ffff cba9876543201 0
+R 562 0 6 5 1ffff cba9876543201 0
 R 569 0 7 0 00030 74658ba9c3210 1
 R 585 0 0 4 13b60 506c39b724a18 0
-R 592 0 1 7 1ffff cba9754106283 0
-R 599 0 2 7 1ffff 0184a95c2b736 0
-R 606 0 3 2 13880 78a90b64132c5 0
+R 592 0 1 5 1ffff cba9754106283 0
+R 599 0 2 5 1ffff 0184a95c2b736 0
+R 606 0 3 0 13880 78a90b64132c5 0
 R 613 0 4 1 20000 cba9876543201 0
 R 620 0 5 0 37d3a 9b30124a768c5 0
-R 627 0 6 7 1ffff cba9876543201 0
+R 627 0 6 5 1ffff cba9876543201 0
 R 634 0 7 0 00030 74658ba9c3210 1
 R 650 0 0 7 13b60 506c39b724a18 0
 R 657 0 1 7 1ffff cba9754106283 0
@@ -87,7 +87,7 @@ R 678 0 4 1 20000 cba9876543201 0
 R 685 0 5 0 37d3a 9b30124a768c5 0
 R 692 0 6 7 1ffff cba9876543201 0
 R 699 0 7 0 00030 74658ba9c3210 1
-R 715 0 0 7 13b60 506c39b724a18 0
+R 715 0 0 0 13b60 506c39b724a18 0
 R 722 0 1 7 1ffff cba9754106283 0
 R 729 0 2 7 1ffff 0184a95c2b736 0
 R 736 0 3 3 13880 78a90b64132c5 0
@@ -116,7 +116,7 @@ R 917 0 1 7 1ffff cba9754106283 0
 R 924 0 2 7 1ffff 0184a95c2b736 0
 R 931 0 3 7 13880 78a90b64132c5 0
 R 938 0 4 3 20000 cba9876543201 0
-R 945 0 5 7 37d3a 9b30124a768c5 0
+R 945 0 5 0 37d3a 9b30124a768c5 0
 R 952 0 6 7 1ffff cba9876543201 0
 R 959 0 7 7 00030 74658ba9c3210 1
 R 975 0 0 7 13b60 506c39b724a18 0
diff --git a/tests/cases/sorter/ct16/expect.txt b/tests/cases/sorter/ct16/expect.txt
index dd849ef..471b962 100644
--- a/tests/cases/sorter/ct16/expect.txt
+++ b/tests/cases/sorter/ct16/expect.txt
@@ -4,24 +4,24 @@ R 27 1 1 0 00000 fedcba9876543210 0
 R 35 0 2 0 00000 fedcba9876543210 0
 R 43 0 3 0 3e0c0 fedcba9876543210 0
 R 51 0 4 0 00040 dc98ba10765432ef 0
-R 59 0 5 7 1ffff fedcba9876543210 0
-R 67 0 6 7 1ffff fedcba9876543210 0
+R 59 0 5 5 1ffff fedcba9876543210 0
+R 67 0 6 5 1ffff fedcba9876543210 0
 R 75 0 7 0 20000 fedcba9876543210 1
 R 84 0 0 0 20000 eca86420fdb97531 0
 R 92 0 1 0 000d8 0123456789abcdef 0
 R 100 0 2 0 00060 fedcba9876543210 0
 R 108 0 3 0 000a0 1032547698badcfe 0
 R 116 0 4 0 00030 fc9063d8eab45721 0
-R 124 0 5 7 13880 7cd8ba90e64132f5 0
-R 132 0 6 7 1ffff f8a5714d6b9e30c2 0
-R 140 0 7 7 1ffff 2e0d9f8cba347561 1
+R 124 0 5 4 13880 7cd8ba90e64132f5 0
+R 132 0 6 5 1ffff f8a5714d6b9e30c2 0
+R 140 0 7 5 1ffff 2e0d9f8cba347561 1
 R 157 0 0 0 073b0 fedcba9876543210 0
 R 165 1 1 0 00000 fedcba9876543210 0
 R 173 0 2 0 00000 fedcba9876543210 0
 R 181 0 3 0 3e0c0 fedcba9876543210 0
 R 189 0 4 0 00040 dc98ba10765432ef 0
-R 197 0 5 7 1ffff fedcba9876543210 0
-R 205 0 6 7 1ffff fedcba9876543210 0
+R 197 0 5 0 1ffff fedcba9876543210 0
+R 205 0 6 0 1ffff fedcba9876543210 0
 R 213 0 7 0 20000 fedcba9876543210 1
 R 230 0 0 7 073b0 fedcba9876543210 0
 R 238 1 1 0 00000 fedcba9876543210 0
@@ -30,7 +30,7 @@ R 254 0 3 7 3e0c0 fedcba9876543210 0
 R 262 0 4 7 00040 dc98ba10765432ef 0
 R 270 0 5 7 1ffff fedcba9876543210 0
 R 278 0 6 7 1ffff fedcba9876543210 0
-R 286 0 7 7 20000 fedcba9876543210 1
+R 286 0 7 0 20000 fedcba9876543210 1
 R 303 0 0 7 073b0 fedcba9876543210 0
 R 311 1 1 0 00000 fedcba9876543210 0
 R 319 0 2 7 00000 fedcba9876543210 0
@@ -41,7 +41,7 @@ R 351 0 6 7 1ffff fedcba9876543210 0
 R 359 0 7 0 20000 fedcba9876543210 1
 R 376 0 0 7 073b0 fedcba9876543210 0
 R 384 1 1 0 00000 fedcba9876543210 0
-R 392 0 2 7 00000 fedcba9876543210 0
+R 392 0 2 1 00000 fedcba9876543210 0
 R 400 0 3 0 3e0c0 fedcba9876543210 0
 R 408 0 4 7 00040 dc98ba10765432ef 0
 R 416 0 5 7 1ffff fedcba9876543210 0
@@ -65,19 +65,19 @@ R 561 0 6 7 1ffff fedcba9876201435 0
 R 569 0 7 0 3ffd0 642350d9b8ecfa71 1
 R 586 0 0 0 11850 40ca79df253e8b16 0
 R 594 0 1 0 3ffd0 3842bc9576fade10 0
-R 602 0 2 7 1ffff 75fa9304b268ce1d 0
-R 610 0 3 7 13880 7cd8ba90e64132f5 0
-R 618 0 4 7 1ffff 63572cb9a1e8d04f 0
+R 602 0 2 5 1ffff 75fa9304b268ce1d 0
+R 610 0 3 0 13880 7cd8ba90e64132f5 0
+R 618 0 4 5 1ffff 63572cb9a1e8d04f 0
 R 626 0 5 0 3f685 d3698e24cbfa7051 0
-R 634 0 6 7 1ffff fedcba9876201435 0
+R 634 0 6 5 1ffff fedcba9876201435 0
 R 642 0 7 0 3ffd0 642350d9b8ecfa71 1
 R 659 0 0 0 11850 40ca79df253e8b16 0
 R 667 0 1 0 3ffd0 3842bc9576fade10 0
-R 675 0 2 7 1ffff 75fa9304b268ce1d 0
-R 683 0 3 2 13880 7cd8ba90e64132f5 0
-R 691 0 4 7 1ffff 63572cb9a1e8d04f 0
+R 675 0 2 5 1ffff 75fa9304b268ce1d 0
+R 683 0 3 0 13880 7cd8ba90e64132f5 0
+R 691 0 4 5 1ffff 63572cb9a1e8d04f 0
 R 699 0 5 0 3f685 d3698e24cbfa7051 0
-R 707 0 6 7 1ffff fedcba9876201435 0
+R 707 0 6 5 1ffff fedcba9876201435 0
 R 715 0 7 0 3ffd0 642350d9b8ecfa71 1
 R 732 0 0 7 11850 40ca79df253e8b16 0
 R 740 0 1 0 3ffd0 3842bc9576fade10 0
@@ -87,7 +87,7 @@ R 764 0 4 7 1ffff 63572cb9a1e8d04f 0
 R 772 0 5 0 3f685 d3698e24cbfa7051 0
 R 780 0 6 7 1ffff fedcba9876201435 0
 R 788 0 7 0 3ffd0 642350d9b8ecfa71 1
-R 805 0 0 7 11850 40ca79df253e8b16 0
+R 805 0 0 0 11850 40ca79df253e8b16 0
 R 813 0 1 0 3ffd0 3842bc9576fade10 0
 R 821 0 2 7 1ffff 75fa9304b268ce1d 0
 R 829 0 3 7 13880 7cd8ba90e64132f5 0
@@ -116,7 +116,7 @@ R 1032 0 1 7 3ffd0 3842bc9576fade10 0
 R 1040 0 2 7 1ffff 75fa9304b268ce1d 0
 R 1048 0 3 7 13880 7cd8ba90e64132f5 0
 R 1056 0 4 7 1ffff 63572cb9a1e8d04f 0
-R 1064 0 5 7 3f685 d3698e24cbfa7051 0
+R 1064 0 5 0 3f685 d3698e24cbfa7051 0
 R 1072 0 6 7 1ffff fedcba9876201435 0
 R 1080 0 7 7 3ffd0 642350d9b8ecfa71 1
 R 1097 0 0 7 11850 40ca79df253e8b16 0
diff --git a/tests/gen_cases.py b/tests/gen_cases.py
index b223d3e..f01d5c5 100644
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -253,6 +253,9 @@ class Case:
     def mark(self, name):
         self.emit("# sequence %s" % name)
 
+    def note(self, text):
+        self.emit("# %s" % text)
+
     # link helpers
 
     @property
@@ -466,30 +469,52 @@ def saturation_event(case, tag, vertex):
     return case.event(tag, cones, vertex)
 
 
+def limits_event(case, tag, vertex):
+    cones = [
+        (0, [32767, 32767, 32767]),
+        (1, [-32768, -32768, -32768]),
+        (2, 0),
+        (3, [32767, -32768]),
+        (4, [-16384]),
+        (5, [1, 0, -1]),
+        (6, [-16383]),
+        (7, [16383, 16383]),
+    ]
+    return case.event(tag, cones, vertex)
+
+
 def case_saturation():
     case = Case("saturation", 303, 700)
     vertex = (-350, 1500)
     event = saturation_event(case, 0x41, vertex)
+    limits = limits_event(case, 0x46, vertex)
     phases = [
-        (11999, 19999, 24999),
-        (12000, 20000, 25000),
-        (12001, 20001, 25001),
-        (75000, 75000, 75000),
-        (-65536, -131072, -131071),
+        (event, (11999, 19999, 24999), "s1, s2 and s3 of cone 7 one above their thresholds"),
+        (event, (12000, 20000, 25000), "s1, s2 and s3 of cone 7 equal to their thresholds, none passes"),
+        (event, (12001, 20001, 25001), "s1, s2 and s3 of cone 7 one below their thresholds"),
+        (event, (75000, 75000, 75000), "DR-14, likelihoods 70000, 70000 and -60000 in cone 0"),
+        (event, (-65536, -131072, -131071), "s1 of cone 3 equal to -65536, s2 of cone 1 saturated and of "
+                                            "cone 3 exact at -131072, both cones give 0"),
+        (limits, (131071, 131071, 131071), "every threshold at 131071, sums saturated at 131071 in cones 0, "
+                                           "3 and 7, nothing passes"),
+        (limits, (-131072, -131072, -131072), "every threshold at -131072, cone 1 saturated and cone 4 exact "
+                                              "at -131072 fail, every other non-empty cone passes, empty "
+                                              "cone 2 gives 0"),
     ]
-    case.setup(phases[0])
-    for number, thresholds in enumerate(phases):
+    case.setup(phases[0][1])
+    for number, (replayed, thresholds, note) in enumerate(phases):
         if number:
             case.halt_and_drain()
             for address, value in zip(THRESHOLDS, thresholds):
                 case.write(address, value & 0x3FFFF)
             case.write(CTRL, 2)
-        words = list(event.words)
+        words = list(replayed.words)
         tag = 0x41 + number
         for index, (header, last, data) in enumerate(words):
             if header:
                 data = (data & ~(0xFF << 32)) | (tag << 32)
                 words[index] = (header, last, data)
+        case.note(note)
         case.send(words)
         case.vertex(tag, vertex)
         case.drain()
diff --git a/tests/test_model.py b/tests/test_model.py
index 23937c9..2136142 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -97,9 +97,14 @@ def combiner():
     check("DR-14 pass", passes, 0b110)
     check("DR-14 empty", empty, 0)
 
+    # a sum passes only when it is greater than its threshold
+    check("sums at their thresholds", model.combine(entries, [70000, 131071, 80000]), (0, 0, 80000))
+    check("sums one above", model.combine(entries, [69999, 131070, 79999]), (0, 0b111, 80000))
+
     keys = [model.make_key(-70000)] * 3 + [0] * 13
-    check("negative limit", model.combine(model.sort_keys(keys), [0, 0, -131072]), (0, 0b100, -131072))
+    check("negative limit", model.combine(model.sort_keys(keys), [-70001, -131072, -131072]), (0, 0b001, -131072))
     check("empty cone", model.combine(model.sort_keys([0] * 16), [-5, -5, -5]), (1, 0, 0))
+    check("empty cone at the lower limit", model.combine(model.sort_keys([0] * 16), [-131072] * 3), (1, 0, 0))
 
 
 def tie_order():
@@ -661,6 +666,61 @@ def cases():
     check("sequences named in the README", sorted(name for name in wanted if "``%s``" % name not in text), [])
 
 
+# the saturation case: every threshold item of the exclusive test
+
+class Sums(model.Block):
+    def __init__(self, cone_tracks):
+        super().__init__(cone_tracks)
+        self.results = []
+
+    def cone_result(self, buffer, cone, z, zvar):
+        axis_phi, axis_tanl = buffer.axes[cone]
+        tracks = buffer.tracks[cone]
+        keys = [self.track_key(word, slot % 2, axis_phi, axis_tanl, z, zvar) for slot, word in enumerate(tracks)]
+        entries = model.sort_keys(keys + [0] * (self.cone_tracks - len(keys)))
+        likelihoods = [model.key_likelihood(key) if key >> 19 else 0 for key, _ in entries[:3]]
+        exact = list(itertools.accumulate(likelihoods))
+        result = super().cone_result(buffer, cone, z, zvar)
+        self.results.append((tuple(self.shadow_thresholds), exact, result[0], result[1]))
+        return result
+
+
+def threshold_items():
+    block = Sums(10)
+    try:
+        run_case("saturation", block)
+    except (model.ModelError, OSError) as error:
+        check("saturation runs", str(error), None)
+        return
+    top = (131071,) * 3
+    bottom = (-131072,) * 3
+    found = set()
+    for thresholds, exact, empty, passes in block.results:
+        if empty:
+            if thresholds == bottom and passes == 0:
+                found.add("empty cone at -131072")
+            continue
+        sums = [model.saturate(value) for value in exact]
+        bits = [(passes >> i) & 1 for i in range(3)]
+        if thresholds == top:
+            check("saturation passes at 131071", passes, 0)
+        if thresholds == bottom and min(sums) > -131072 and passes == 0b111:
+            found.add("cone above -131072")
+        for i in range(3):
+            if sums[i] == thresholds[i] and not bits[i]:
+                found.add("s%d equal" % (i + 1))
+            if sums[i] == thresholds[i] + 1 and bits[i]:
+                found.add("s%d one above" % (i + 1))
+            if thresholds == top and exact[i] > 131071 and not bits[i]:
+                found.add("s%d saturated at 131071" % (i + 1))
+            if thresholds == bottom and exact[i] < -131072 and not bits[i]:
+                found.add("s%d saturated at -131072" % (i + 1))
+    wanted = {"empty cone at -131072", "cone above -131072"}
+    for i in (1, 2, 3):
+        wanted |= {"s%d equal" % i, "s%d one above" % i, "s%d saturated at 131071" % i, "s%d saturated at -131072" % i}
+    check("saturation threshold items missing", sorted(wanted - found), [])
+
+
 # the ranges case: leading ones over the whole width of every lane value, in both lanes
 
 class Recorder(model.Block):
@@ -747,7 +807,7 @@ def ranges():
 
 def main():
     for test in (hand_track, small_values, combiner, tie_order, network, latency, tag_rule, several_lost,
-                 release_point, bad_stimulus, cases, ranges):
+                 release_point, bad_stimulus, cases, threshold_items, ranges):
         test()
     if failures:
         print("test_model: %d failed" % len(failures))
diff --git a/tests/unit/sorter_ref.py b/tests/unit/sorter_ref.py
index ed7dc52..56f6829 100755
--- a/tests/unit/sorter_ref.py
+++ b/tests/unit/sorter_ref.py
@@ -66,7 +66,7 @@ def combine(entries, thresholds):
     passes = 0
     if not empty:
         for i in range(3):
-            if sums[i] >= thresholds[i]:
+            if sums[i] > thresholds[i]:
                 passes |= 1 << i
     order = 0
     for rank, (_, slot) in enumerate(entries):

Runs
====

One row per flow run that decided something. Slack is at SS with the SDC of
the mode, in ps. Before the clock tree, clocks are ideal and parasitics are
placement estimates. Area is the synthesized cell area; the core outline is
in the record.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS core_clk
     - TNS
     - hold WNS
     - overflow
     - DRC
     - cells
     - area (um2)
     - record
   * - r01
     - d9f3302 (NUM_LRP 3 in a scratch copy)
     - synthesis
     -
     -
     -
     -
     -
     - 149,044
     - 19,407
     - ``r01_num_lrp.rst``
   * - r02
     - d9f3302
     - synthesis
     -
     -
     -
     -
     -
     - 134,406
     - 17,940
     - ``r01_num_lrp.rst``
   * - r03
     - b0bcbb7
     - placement
     - +5.4
     - 0
     - +24.2 (ideal)
     -
     -
     - 134,406
     - 17,940
     - ``r03_first_placement.rst``
   * - r04
     - f7d36fc (RTL of 0414ae9, before the out_ready skid)
     - detailed route
     - -67.6
     - -4,239
     - -8.3
     - 0
     - 0
     - 134,406
     - 17,940
     - ``r04_first_route.rst``
   * - r05
     - 5804088 (trials on the r04 and r06 placements)
     - clock trees alone, and the ECO on r04
     - -323.2 (r04 after the ECO's repair)
     - -1,424
     - -16.1 before repair
     - 0
     - DRT-1231
     - 135,304
     - 18,033
     - ``r05_eco_and_clock_trials.rst``
   * - r06
     - 5804088
     - detailed route, ECO up to rerouting
     - -355.6 (extracted)
     - -5,068
     - -10.5
     - 0
     - 0
     - 135,304
     - 18,033
     - ``r06_balanced_route.rst``
   * - r07
     - e1e76a4
     - GDS and the whole sign-off
     - -31.3 (sign-off, SS)
     - -179
     - -15.6 (FF)
     - 0
     - 0 (router), 1 (sign-off)
     - 135,304
     - 18,033
     - ``r07_full_pass.rst``
   * - r08
     - 579f5e0 (clean checkout, 12 threads)
     - GDS and the whole sign-off
     - +0.3 (sign-off, SS)
     - 0
     - +5.0 (FF, shift)
     - 0
     - 0
     - 135,144
     - 18,029
     - ``r08_clean_pass.rst``
   * - r09 trials
     - 98d9cb7 and earlier working copies, on r08's scan database
     - clock trees, before repair
     -
     -
     -
     -
     -
     - 135,144
     - 18,029
     - ``r09_tree_trials.rst``
   * - r09
     - 0596ec0 (clean checkout, 12 threads); shift ECO round again at 91b5c33
     - GDS and the whole sign-off
     - -0.08 (sign-off, SS, without the parasitics of 108 clock nets)
     - -0.08
     - +3.2
     - 0
     - 0
     - 135,144
     - 18,029
     - ``r09_clean_pass.rst``
   * - r10
     - be5bcce (clean checkout, 12 threads); ECO rules round at 4c91749
     - GDS, the whole sign-off and the hand-off views
     - -2.1 (sign-off, SS)
     - -2.1
     - -6.2 (shift, FF)
     - 0
     - 0
     - 135,144
     - 18,029
     - ``r10_clean_pass.rst``
   * - r11
     - 68b55ab on r10's routing (stages through routing reused, 12 threads)
     - GDS; sign-off stopped after 18 check groups
     - -6.2 (sign-off, SS)
     - -9.8
     - met in every mode and corner
     - 0
     - 0
     - 135,144
     - 18,029
     - ``r11_eco_rerun.rst``
   * - r12
     - 1cf7323 on r11's rules round (12 threads)
     - GDS; sign-off stopped after 20 check groups
     - +18.7 (sign-off, SS)
     - 0
     - -7.0 (FF, both modes; 16 nets without wires)
     - 0
     - 0
     - 135,144
     - 18,029
     - ``r12_threshold_swaps.rst``
   * - r13
     - 7a023b6 on r11's rules round (12 threads)
     - GDS; partial sign-off (8 check groups)
     - +16.4 (sign-off, SS)
     - 0
     - +4.4 (FF, both modes)
     - 0
     - 0
     - 135,144
     - 18,029
     - ``r13_swaps_rerouted.rst``
   * - r14
     - 015f060 (stages to the rules round reused from r13)
     - whole sign-off (FAIL: electrical)
     - +7.9 (sign-off, SS)
     - 0
     - +4.1 (FF, both modes)
     - 0
     - 0
     - 135,144
     - 18,029
     - ``r14_last_stage_split.rst``
   * - r15
     - 4231ed7 (stages to the rules round reused from r14)
     - whole sign-off: SIGNOFF PASS
     - +12.8 (sign-off, SS)
     - 0
     - +4.9 (FF, both modes)
     - 0
     - 0
     - 135,144
     - 18,029
     - ``r15_signoff_pass.rst``
   * - r16
     - 847a3f4, then 416ba79 for the last stage (clean checkout, 12 threads)
     - whole sign-off with ``--release``: SIGNOFF PASS; the run of Release 1.0
     - +8.0 (sign-off, SS)
     - 0
     - +3.0 (FF, both modes)
     - 0
     - 0
     - 135,144
     - 18,029
     - ``r16_release_run.rst``
   * - r17
     - bb61945, 178cb33 for the ECO (stages to scan reused from r16, 12 threads)
     - finishing, then sign-off's slack, clocks and electrical checks only
     - +15.5 (sign-off, SS)
     - 0
     - +3.0 (FF, both modes)
     - 0
     - 0 (router)
     - 135,144
     - 18,029
     - ``r17_tree_trials.rst``, ``r17_calibrated_trees.rst``
   * - r18
     - 60d154f (clean checkout, 12 threads; trials at 3 threads on r17's scan database)
     - whole sign-off with ``--release``: SIGNOFF PASS; the clock targets still missed
     - +17.5 (sign-off, SS)
     - 0
     - +2.0 (FF, shift)
     - 0
     - 0 (router)
     - 135,144
     - 18,029
     - ``r18_clean_run.rst``, ``r18_tree_trials.rst``
   * - r19
     - a16f3c8 (clean checkout, 12 threads); stopped in the first ECO round
     - detailed route, extracted: the routed trial of the trunk
     - -59.80 (global route estimates)
     - -3,216.5
     - -36.75 (global route estimates)
     - 0
     - 0 (router); deck: 823 M6 and 112 M7 markers at the 0.16 um rule
     - 135,144
     - 18,029
     - ``r19_fishbone_trials.rst``
   * - r19 C
     - main working tree after 749d365 (the scan database of r19's commit, 12 threads)
     - detailed route, extracted: the routed trial of the refitted trees
     - -48.55 (global route estimates)
     - -2,126.8
     - -3.49 (global route estimates)
     - 0
     - 0 (router); deck: pass
     - 135,144
     - 18,029
     - ``r19_fishbone_trials.rst``
   * - r19 H
     - a7f379f (the scan database of r19's commit, 12 threads)
     - detailed route, extracted: the routed trial of the flow's trees
     - -48.66 (global route estimates)
     - -1,635.9
     - -3.35 (global route estimates)
     - 0
     - 0 (router); deck: pass
     - 135,144
     - 18,029
     - ``r19_fishbone_trials.rst``
   * - r19 J
     - a7f379f with the distribution on M4 to M7 (8 threads)
     - detailed route, extracted: rejected
     - -50.20 (global route estimates)
     - -1,750.4
     - -8.91 (global route estimates)
     - 0
     - 0 (router)
     - 135,144
     - 18,029
     - ``r19_fishbone_trials.rst``
   * - r20
     - a40dadc (clean checkout, 12 threads; the ECO rules round run again by hand after an out-of-memory stop)
     - whole sign-off with ``--release``: SIGNOFF FAIL (slack: one shift-mode hold endpoint at FF; record); every clock within its insertion and skew limits, one tree pin at 66.2 ps; not released
     - +6.8 (sign-off, SS)
     - 0
     - -4.4 (FF, shift)
     - 0
     - 0 (router); deck: pass
     - 135,144
     - 18,029
     - ``r20_clean_run.rst``
   * - r20 R
     - a40dadc with ring_clk's mux at the median of its flops (r19's scan database, 3 threads)
     - tree stage: rejected
     -
     -
     -
     -
     -
     - 135,144
     - 18,029
     - ``r20_clean_run.rst``
   * - r20 S
     - 60d154f's tree stages on r19's scan database (3 threads)
     - tree stage: r18's trees on the new placement, rejected
     -
     -
     -
     -
     -
     - 135,144
     - 18,029
     - ``r20_clean_run.rst``
   * - r20 T
     - a40dadc with the ring's flops held beside ring_clk's pin (from r19's floorplan, 3 threads)
     - global route; detailed route stopped (memory)
     - -61.07 (global route estimates)
     -
     - -5.77 (global route estimates)
     -
     -
     - 135,144
     - 18,029
     - ``r20_clean_run.rst``
   * - r21
     - ea6c15a (clean checkout, 12 threads; the RTL of 8a37662 with the mended resets); stopped in the ECO
     - ECO: functional round done (+20.14 setup, +10.01 hold in its view); stopped in the shift round's hold repair at 25 ps
     - -63.12 (global route estimates)
     - -5,716.6
     - -16.06 (global route estimates)
     - 0
     - 0 (router)
     - 135,327
     - 18,068
     - ``r21_clean_run.rst``
   * - r22
     - r21's databases through the functional round, then 8ed464d and ed01fb2 from the shift round (12 threads)
     - finished database, GDS, picture and views; sign-off fails goals alone (die 61,086 um2 against 61,050), own clock_tree fails (tree-pin slew 87.5 ps at SS)
     - +16.96 (last stage's view, before its routing)
     -
     - +1.21 (last stage, both corners); +4.90 and +6.90 at FF alone (shift, functional)
     - 0
     - 0 (router)
     - 135,327
     - 18,068
     - ``r22_continued_run.rst``
   * - r23
     - c1dd860 (clean checkout, 12 threads; die capped at 61,050 um2); under way
     - ECO: functional round done (+20.14 setup, +10.00 hold in its view); in the shift round at the stop
     - -37.66 (global route's estimate)
     - -1,703.9
     - -3.35 (global route's estimate)
     - 0
     - 0 (router)
     - 135,313
     - 18,048
     - ``r23_clean_run.rst``
   * - r23 A
     - r23's scanned database, core trunk in 12 segments (tree stage only, 4 threads)
     - tree stage; rejected (core_clk skew 92.1 ps on the estimate, against 74.7)
     -
     -
     -
     -
     -
     - 135,313
     - 18,048
     - ``r23_clean_run.rst``
   * - r24
     - a611f6d (clean checkout, 12 threads); stopped after routing
     - routing and its extraction; trees as r23 (core_clk 269.3 to 358.6 ps, skew 89.3, on the extraction)
     - -37.66 (global route's estimate)
     - -1,703.9
     - -3.35 (global route's estimate)
     - 0
     - 0 (router)
     - 135,313
     - 18,048
     - ``r24_split_trunk.rst``
   * - t24
     - r24's scanned database, distribution split between parallel drivers (first grouping)
     - routing and its extraction: core_clk 263.0 to 329.1 ps, skew 66.0; worst clock net 86.4 ps
     - -58.94 (global route's estimate)
     - -2,323.9
     - -14.45 (global route's estimate)
     - 0
     - 0 (router)
     - 135,313
     - 18,048
     - ``r24_split_trunk.rst``
   * - t24 B
     - t24 with CLOCK_TRUNK_RC 0.016 0.20 (tree stage only, 3 threads)
     - tree stage; rejected (core_clk 271.5 to 342.0 ps on its estimate, a stage more on the root's legs)
     - -1.54 (tree stage)
     -
     - +1.22 (tree stage)
     -
     -
     - 135,313
     - 18,048
     - ``r24_split_trunk.rst``
   * - t24 C
     - r24's scanned database, the flow of this row's commit (comments aside)
     - routing and its extraction: core_clk 252.4 to 325.2 ps, skew 72.7; worst clock net 72.3 ps (tree stage: +2.21 setup, +1.82 hold)
     - -51.66 (global route's estimate)
     - -3,193.7
     - -4.16 (global route's estimate)
     - 0
     - 0 (router)
     - 135,313
     - 18,048
     - ``r24_split_trunk.rst``
   * - r25
     - 726fcfb (clean checkout, 12 threads); ECO rerun with 60e7e71, 96a3b48 and 3433c81
     - routing and its extraction (core_clk 253.8 to 324.8 ps, skew 70.9; worst clock net 73.0 ps); ECO functional round repaired, not finished
     - -51.66 (global route's estimate); -55.60 on the extraction
     - -3,189.1
     - -4.16 (global route's estimate)
     - 0
     - 0 (router)
     - 135,313
     - 18,048
     - ``r25_eco_routing.rst``
   * - r26
     - 7648000 (clean checkout, 12 threads)
     - routing and its extraction: core_clk 252.3 to 323.9 ps, skew 71.6; register and clock-gate clock pins at most 62.5 ps (SS); worst clock net 73.0 ps
     - -51.66 (global route's estimate); -61.44 on the extraction
     - -3,188.5
     - -4.16 (global route's estimate)
     - 0
     - 0 (router)
     - 135,313
     - 18,048
     - ``r26_clock_gate_slew.rst``
   * - t26
     - r26's scanned database, the flow of this row's commit (``CLOCK_RIB_SLEW_TARGET``)
     - routing and its extraction: core_clk 260.9 to 329.7 ps, skew 68.8; register and clock-gate clock pins at most 52.6 ps (SS); worst clock net 91.0 ps (tree stage: +0.03 setup, +1.82 hold)
     - -64.41 (global route's estimate); -56.88 on the extraction
     - -6,161.3
     - -4.38 (global route's estimate)
     - 0
     - 0 (router)
     - 135,313
     - 18,048
     - ``r26_clock_gate_slew.rst``
   * - c27
     - r26's scanned database, tree stage of 9ef0dba (6 threads)
     - tree stage: core_clk 263.3 to 312.0 ps, skew 48.7 on the estimate; no clock net over 55 ps (setup +0.69, hold +1.21)
     -
     -
     -
     -
     -
     - 135,313
     - 18,048
     - ``r27_clean_run.rst``
   * - e26
     - t26's routing, ECO of b0b10dc (8 threads); main's ECO before it stopped on GRT-0703
     - ECO functional round repaired (+20.28 setup, +10.00 hold), 1,855 clock nets kept; ended in its detailed route's second pass
     - -56.88 on the extraction
     - -4,881.4
     - -6.99
     - 0
     - 
     - 135,313
     - 18,048
     - ``r27_clean_run.rst``
   * - r27
     - 9ef0dba, ECO of b0b10dc (12 threads; stages to scan from r26, tree stage from c27)
     - routing and its extraction: core_clk 273.1 to 327.1 ps, skew 54.0; scan_clk 274.1 to 331.0, skew 57.0; every tree pin at most 54.3 ps (SS), own ``clock_tree`` passes at SS and FF; ECO functional round finished (+20.11, +10.00 in its view; routed, 0 violations); ended in the shift round
     - -35.00 (global route's estimate); -59.76 on the extraction
     - -5,869.7
     - -9.80 on the extraction
     - 0
     - 0 (router)
     - 135,313
     - 18,048
     - ``r27_clean_run.rst``

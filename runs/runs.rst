Runs
====

One row for each run that decided something. Slack is at SS for setup and FF for hold, in ps, from the flow's own
timing unless the record says sign-off. Overflow counts global-route edges over capacity, and DRC the router's markers.
Cells are placed cells without fill. The commit is the one whose RTL and scripts the run used.

.. list-table::
   :header-rows: 1

   * - Record
     - Level
     - Stage reached
     - WNS
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area or cells
     - Commit
   * - ``001_bank_first_route``
     - hsb_bank
     - placement
     - -3.8
     - -0.004
     - -10.6 (before tree)
     - 20 gcells
     - not run
     - 14,013 cells, 61.5% at floorplan
     - 07af861
   * - ``001_bank_first_route``
     - hsb_bank
     - GDS, abstract
     - +10.5 (sign-off +11.4)
     - 0
     - +7.5 (sign-off +6.8)
     - 4 edges, 1 track each
     - 0
     - 15,277 cells, 70.3% final
     - a5350b1
   * - ``002_top_first_synthesis``
     - umbrail_hsb
     - synthesis
     - -223 (estimate)
     - not reported
     - not run
     - not run
     - not run
     - 203,186 synthesized cells
     - 36fb0f9 and the write-path RTL
   * - ``003_stream_partition``
     - hsb_stream
     - GDS, abstract, sign-off
     - -379 (sign-off)
     - -273.8 without the ports
     - +5.2
     - 5 edges, 1 track each
     - 0
     - 32,296 cells, 104.1 x 70.2 um
     - d56ddbd
   * - ``004_top_placement``
     - umbrail_hsb
     - placement
     - -644
     - -2,553
     - met
     - not run
     - not run
     - 93,467 synthesized cells, 483 x 317 um
     - 9b10150
   * - ``005_stream_credit_pool``
     - hsb_stream, hsb_xbar
     - unit simulation
     - not timed
     - 
     - 
     - 
     - 
     - crossbar 31,192 cells (estimate)
     - not committed
   * - ``006_top_pipelined``
     - umbrail_hsb
     - placement
     - -451.7
     - -2,761
     - +5.6
     - not run
     - not run
     - 92,391 synthesized cells, 483 x 317 um
     - 6d00cca
   * - ``009_top_route``
     - umbrail_hsb
     - clock tree; global route overflowed
     - -453.1 (flat, placement parasitics, estimate)
     - -3,627
     - +2.5 at FF (flat, estimate)
     - 911,071
     - not run
     - 129,858 cells, 71.2% of rows
     - 0280353
   * - ``010_partition_signoff``
     - hsb_bank
     - GDS, abstract, whole sign-off
     - +19.1 (sign-off)
     - 0
     - +7.0 (sign-off)
     - 15 (router's total)
     - 0
     - 15,298 cells, 70.1% final
     - 94e178e
   * - ``010_partition_signoff``
     - hsb_stream
     - whole sign-off
     - -373.8 (sign-off)
     - -244 internal (sign-off)
     - +5.2
     - 0
     - 0
     - 28,539 synthesized cells
     - cdedf66
   * - ``008_top_timing``
     - umbrail_hsb
     - placement
     - -380.9 (-322.4 at 092d535)
     - -678
     - +7.8
     - not run
     - not run
     - 101,256 synthesized cells, 499 x 317 um
     - 6c650bc
   * - ``007_stream_registered``
     - hsb_stream
     - GDS, abstract, sign-off of slack and clocks
     - -23.9 placed, +10.1 routed (sign-off +13.8)
     - -0.187 placed, 0 routed
     - +5.8 (sign-off +6.4)
     - 1 track on 1 edge
     - 0
     - 29,281 synthesized cells, 35,125 placed, 114.86 x 70.2 um
     - 0bf5b75
   * - ``007_stream_registered``
     - umbrail_hsb
     - placement, three netlists
     - -351.9, -743.4, -894.8
     - -1,457, -1,373, -5,538
     - +0.7, +13.1, +5.5
     - not run
     - not run
     - 91,414 to 92,222 synthesized cells, 503.06 x 317.25 um
     - 0bf5b75, 9288978, 9d0000d
   * - ``011_top_congestion``
     - hsb_bank
     - GDS, abstract
     - +3.0
     - 0
     - +1.7 (FF, abstract session; flow gate +6.7)
     - 94
     - 0
     - 15,639 cells, 71.1%
     - 24a9f4b
   * - ``011_top_congestion``
     - umbrail_hsb
     - global route done, detailed route stopped at its start
     - -784.6 (global-route parasitics)
     - -6,575
     - +1.1
     - 1,147 tracks over derated capacity (first pass 1,230, 2.3% of the die), none over real tracks
     - not run
     - 59.8% at the start, 71.8% after the tree, die 577 x 359 um
     - b382b4f, with the stream's settings given on the command line
   * - ``012_top_center_strip``
     - umbrail_hsb
     - placement, trial global route
     - -152.7
     - -3.3
     - +2.5
     - 1,108 tracks over derated capacity, none over real tracks, 3.6% of the die above 100%
     - not run
     - 135,039 cells, 59.6% at the start, die 590.8 x 377.3 um
     - 75e5bdd
   * - ``013_top_held_registers``
     - umbrail_hsb
     - placement, trial global route
     - -27.5
     - -1.19
     - +2.3
     - 261 edges over derated capacity, at most 4 tracks, 2.8% of the die above 100%
     - not run
     - 103,162 synthesized cells, 61.3% at the start, die 590.8 x 377.3 um
     - 84e89fd
   * - ``014_top_clock_tree``
     - umbrail_hsb
     - clock tree (placement estimate)
     - -82.6
     - -30.8
     - -65.4 (FF, llr inputs)
     - not run
     - not run
     - hold buffers 1.21%; registers' mean 551.0 ps, flat latest sink 622.4 ps, skew 32.3 ps at SS
     - 770e843
   * - ``015_top_first_route``
     - umbrail_hsb
     - detailed route, GDS, whole sign-off (DRC without verdict)
     - -76.8 flat (sign-off -64.4)
     - -14.25 flat
     - -38.5 flat at FF (sign-off -32.5)
     - 268 edges over derated capacity, cleared by detailed routing
     - 0
     - 150,510 cells, 75.5% of rows at the end; hold buffers 2.75%
     - 9989a5f
   * - ``016_top_eco``
     - umbrail_hsb
     - ECO on the routed database, GDS
     - -46.0 flat (sign-off -43.8)
     - -12.05 flat
     - -40.2 flat at FF (sign-off -49.3, llr inputs)
     - as record 015
     - 0
     - 134,846 um2 of cells; hold buffers 3.49%
     - 005e312
   * - ``017_top_port_rows``
     - umbrail_hsb
     - detailed route, GDS, sign-off slack and electrical
     - -121.2 (sign-off)
     - -0.45 placed
     - -23.5 at FF (sign-off, llr inputs)
     - 507 edges in the trial global route, 5,037 after repair
     - 0
     - hold cells 3.65%; port_buffers passes
     - 9e64f7e
   * - ``018_top_closure``
     - umbrail_hsb
     - placement (restructured RTL, floorplan of record 013)
     - +1.0
     - 0
     - +2.4 at FF
     - not run
     - not run
     - 103,561 synthesized cells
     - 87ac689
   * - ``018_top_closure``
     - umbrail_hsb
     - ECO, GDS, sign-off through its timing items
     - -79.4 flat (sign-off -64.1)
     - -24.38 flat
     - -8.4 flat at FF (sign-off met)
     - see record 017
     - 0
     - hold buffers 3.73%; port_buffers passes
     - 8c192af
   * - ``019_top_clock_study``
     - umbrail_hsb
     - detailed route, ECO, GDS (flat timing)
     - -55.6 flat
     - -16.68 flat
     - -3.5 flat at FF (rd_rsp_data outputs)
     - 407 edges at the last pass, cleared by detailed routing
     - 0
     - hold buffers 2.96%; latest sink 628.5 ps, skew 65.8 ps, u_bank5 balance -31.2 ps
     - c9fcae6 (layout of 28e873b)
   * - ``020_signoff_all_levels``
     - all
     - whole sign-off of every level
     - -54.6 sign-off (top)
     - 
     - -0.14 sign-off at FF (top)
     - 
     - 0 (sign-off DRC passes)
     - hsb_bank and hsb_stream SIGNOFF PASS; top drop 5.11% and 7.56% with the partitions' power
     - 28e873b
   * - ``021_top_input_ports``
     - umbrail_hsb
     - GDS after ECO; sign-off slack, electrical, clocks
     - -67.5 sign-off (-70.2 flat)
     - -6.716 sign-off
     - +3.9 sign-off at FF (-0.3 flat)
     - 281 edges
     - 0
     - 154,666 cells, hold cells 3.50%; 53 input registers held, 17.0 um from their pins
     - e41cb3a
   * - ``022_top_outline_study``
     - umbrail_hsb
     - placement, outline 570.67 x 393.28 um (1.45:1)
     - -291.1 placed (estimate)
     - -7.66 placed
     - +9.2 placed at FF
     - 
     - 
     - utilization 57.2%; not kept
     - b9d9d36, floorplan settings on the command line
   * - ``023_top_drop_spread``
     - umbrail_hsb
     - static drop of the routed top, own check
     - 
     - 
     - 
     - 
     - 
     - 634.2 mW; 1.61% VDD, 1.84% VSS spread (item: 5.11%, 7.56%)
     - b0b7d5b (layout of 28e873b)
   * - ``024_signoff_freeze``
     - all
     - whole sign-off of every level at the RTL freeze
     - -67.5 sign-off (top)
     - -6.716 sign-off (top)
     - +3.9 sign-off at FF (top)
     - 
     - 0 (sign-off DRC passes)
     - hsb_bank and hsb_stream SIGNOFF PASS; top SIGNOFF OPEN (slack, ir), 633.4 mW
     - 983d5bd
   * - ``025_handoff_views``
     - all
     - hand-off views of every level, the top's written from the freeze's routed top
     - -70.2 flat (top)
     - -15.18 flat (top)
     - -0.3 flat at FF (top)
     - 
     - 
     - 33 views, 2.05 GB; VIEWS PASS; top abstract about 50 s a corner
     - c6c0b31 (layouts of 983d5bd and 8c192af)
   * - ``027_top_third_outline``
     - all
     - partitions routed with abstracts; top through clock-tree trial and global route, third outline
     - bank +13.6, stream +12.5 routed; top +21.4 placed (estimate)
     - 0 placed (top)
     - bank +8.0, stream +6.9 routed; top +5.3 placed
     - 167 edges, none short of tracks (built 276)
     - 0 (partitions)
     - die 543.46 x 393.03 um (1.38:1), 58.5% at floorplan; latest sink 606.4 ps at the tree; adopted for route
     - c5638e9 and bf3cae7, OUTLINE=third
   * - ``028_top_third_outline_routed``
     - all
     - third outline as default; bank rebuilt with a denser grid; top routed through ECO and final, flat timing
     - -34.4 flat (top); bank +9.9 routed
     - -6.64 flat (top)
     - +6.2 flat at FF (top); bank +7.2
     - 177 edges, none short of tracks
     - 0 (top and bank)
     - 161,233 cells (top); latest sink 616.5 ps, skew 45.1 ps at SS; bank drop 0.41% at most, stream 0.31%; top
       drop 3.35% on estimated power, missed
     - c423631 (bank and top); first route of 8b6f5c6 in the record
   * - ``026_top_ports_640``
     - umbrail_hsb
     - final, flat timing; port registers at 627.1 to 634.8 ps late at SS
     - -100.1 flat, -93.1 sign-off (``llr1_valid``)
     - -24.25 flat, -14.6 sign-off
     - +6.3 flat, +4.1 sign-off at FF
     - 300 edges
     - 0
     - hold cells 3.78% of cell area; latest sink 634.8 ps, every latency within 10 ps
     - b6b5e2d
   * - ``030_partition_hold_reserve``
     - hsb_stream
     - GDS, abstract, whole sign-off
     - +10.7 (sign-off +13.9)
     - 0
     - +1.2 (sign-off +1.6)
     - 64 edges
     - 0
     - 29,225 synthesized cells, 5,299 um2; hold buffers 1.22%; SIGNOFF PASS; new port budgets
     - 62c75cc
   * - ``030_partition_hold_reserve``
     - hsb_bank
     - GDS, abstract, whole sign-off
     - +2.4 (sign-off +19.3)
     - 0
     - +2.0 (sign-off +7.6)
     - 480 edges
     - 0
     - 11,349 synthesized cells, 2,105.5 um2; hold buffers 6.13%; SIGNOFF PASS once its figures were recorded; new port budgets
     - d8e7122
   * - ``029_top_grid_third_outline``
     - umbrail_hsb
     - third outline with the new grid, routed through ECO and final, drop check and flow gate
     - -60.9 after the ECO (-40.0 without the M5 change)
     - -16.76 after the ECO (-2.44)
     - -4.5 on the final views (+2.7)
     - 158 edges, 0.6% of the die above 100%
     - 0
     - 162,201 cells; top drop 1.652% VDD / 1.568% VSS on estimated power (2.515% / 2.382% without the M5 change),
       1,980 feed points per rail
     - ba3172c, built as 35c39af with its M5 line (fcf6b40 for the figures in brackets)
   * - ``031_closing_third_outline``
     - hsb_bank
     - GDS, abstract, whole sign-off with ``--record``
     - +24.2 (sign-off)
     - 0
     - +7.9 (sign-off)
     - 
     - 0
     - 11,349 synthesized cells; hold buffers 6.53%; drop 0.38% / 0.40%; SIGNOFF PASS
     - 7487e22
   * - ``031_closing_third_outline``
     - hsb_stream
     - GDS, abstract, whole sign-off with ``--record``
     - +10.5 (sign-off)
     - 0
     - +7.6 (sign-off)
     - 
     - 0
     - 29,225 synthesized cells; hold buffers 1.19%; drop 0.30% / 0.31%; SIGNOFF PASS
     - 7487e22
   * - ``031_closing_third_outline``
     - umbrail_hsb
     - every change of the round integrated; final after the ECO, flat timing, whole sign-off with ``--record``
     - -285.0 sign-off, -301.0 flat
     - -46.88 sign-off, -66.07 flat
     - +7.8 flat at FF, met at sign-off
     - 6% of the die above 100% after global route
     - 0
     - 103,526 synthesized cells of its own; hold buffers 5.38%; latest sink 635.1 ps, skew 57.8 ps; drop 2.41% /
       2.47% at sign-off, 0.77% / 0.73% own check; 633.25 mW; SIGNOFF FAIL: slack (listed) and electrical (listed since), 27 items pass
     - def7847
   * - ``032_top_noise_cures``
     - umbrail_hsb
     - trials E1, E3, E4 on the closing netlist: routed through the ECO and final, flat timing; E3 sign-off slack and
       electrical only
     - -9.5 after the ECO (E4), -34.1 flat (E4); -13.7 at sign-off (E3)
     - -0.22 after the ECO (E4); -0.056 at sign-off (E3)
     - +5.1 flat at FF (E4); -2.6 at sign-off (E3)
     - 
     - 0
     - 636 buffers in the global route's repair against 23,438; latest sink 633.0 ps, skew 38.0 ps (E4)
     - 1b90b20 with the change named in the record
   * - ``032_top_noise_cures``
     - hsb_stream
     - trials S1, S2 (valid, first and ready at 64%): GDS, abstract, sign-off slack and electrical only
     - +9.1 (sign-off, S2)
     - 0
     - +5.6 (sign-off, S2)
     - 
     - 0
     - published latency 124.2 ps at SS (S2)
     - 1b90b20 with the change named in the record
   * - ``033_closing_decoder_hold``
     - umbrail_hsb
     - trials RC1, R2, P1, P2 and RC4 through the ECO and final with flat timing; RC5 and a clean build of a095e92
       (the same layout) through GDS, views, flat timing, the own checks and the whole sign-off with ``--record``
     - -29.1 flat, -23.4 sign-off (RC5); -102.7 after the ECO (RC1)
     - -1.68 flat, -0.545 sign-off (RC5)
     - +1.7 flat at FF, -4.4 sign-off at FF (RC5)
     - 
     - 0
     - hold buffers 5.15%; latest sink 611.4 ps, skew 39.1 ps; drop 2.41% /
       2.47% at sign-off, 0.77% / 0.71% own check; 630.30 mW; SIGNOFF OPEN: slack (listed), 28 items pass
     - a095e92
   * - ``033_closing_decoder_hold``
     - hsb_bank, hsb_stream
     - build of 0943b45, whose layouts equal those of a clean build of a095e92: GDS, abstract, whole sign-off with
       ``--release``
     - +24.2 bank, +9.1 stream (sign-off)
     - 0
     - +7.9 bank, +5.6 stream (sign-off)
     - 
     - 0
     - SIGNOFF PASS at both, with the release bars; published latency 145.4 and 124.2 ps at SS
     - a095e92
   * - ``034_top_outline_fit``
     - umbrail_hsb
     - A, B and C on the RTL of 83fc603 through the ECO and final with flat timing; F1 and F2 from synthesis
       through final with flat timing; F3 through GDS, views, flat timing, the own checks and the whole sign-off with
       ``--record``
     - -22.3 flat, -22.8 sign-off (F3); -35.6 flat (F2); -11.6 flat (A, latest sink over 640 ps)
     - -3.23 flat, -1.141 sign-off (F3)
     - +7.9 flat at FF, +8.8 sign-off at FF (F3)
     - 
     - 0
     - die 548.64 x 375.75 um; hold buffers 3.63%; latest sink 632.4 ps, skew 31.3 ps; drop 2.52% / 2.51% at
       sign-off, 0.62% / 0.71% own check; 639.06 mW; SIGNOFF FAIL: ir (listed as a fault of the command after the run), slack open, 27 items pass, goals and levels among them
     - c829cec
   * - ``034_top_outline_fit``
     - hsb_bank, hsb_stream
     - F3's partitions (the stream with its ECO after routing): GDS, abstract, whole sign-off with ``--record``
     - +24.2 bank, +7.5 stream (sign-off)
     - 0
     - +7.9 bank, +9.1 stream (sign-off)
     - 
     - 0
     - SIGNOFF PASS at both; published latency 145.4 and 129.3 ps at SS; stream 104.22 x 82.62 um
     - c829cec
   * - ``035_lanes8_combine``
     - hsb_stream at 8 lanes
     - simulation of the ``banks`` run at 8 and 16 lanes; synthesis of the stream alone at 8 lanes
     - +5 (estimate, 8 lanes)
     - 
     - not run
     - not run
     - not run
     - 32,119 synthesized cells at 8 lanes (29,096 with six entries); the 16-lane netlist unchanged
     - 16c1686
   * - ``036_top_readout_hold``
     - umbrail_hsb
     - A: M7 a pair every 5.4 um, through final
     - -266.4 (after the ECO; -185.4 before)
     - 
     - 
     - 4,597 gcells over capacity
     - 0
     - 
     - f15213d
   * - ``036_top_readout_hold``
     - umbrail_hsb
     - B: F3's grid, through final (the ECO's new reroute of one M4 short)
     - -277.6 (after the ECO; -167.4 before)
     - -37.06
     - +1.4 (ECO)
     - total congestion 270
     - 1, then 0
     - 
     - fe0dad8
   * - ``036_top_readout_hold``
     - umbrail_hsb
     - C, D, E, H: M7 a pair every 5.4 um over the banks; stopped in detailed route (C, H) or after the ECO (D, E)
     - -263.5 (E, after the ECO)
     - 
     - 
     - total congestion 6,838 (C), 4,559 (D), 5,375 (E), 456 (H)
     - 1,411 (H, stalled)
     - 
     - 4ff39e8 to e478644, with grid changes that were not kept
   * - ``036_top_readout_hold``
     - umbrail_hsb
     - G: target density 0.75, through GDS, views, flat timing, the own checks and the whole sign-off with
       ``--record``
     - -89.2 flat, -91.5 sign-off
     - -14.12 flat, -7.601 sign-off
     - +5.5 flat at FF, +7.7 sign-off at FF
     - total congestion 1,033
     - 0
     - 130,038 cells, 58.7% at the start of placement; hold buffers 4.42%; latest sink 638.8 ps, skew 33.3 ps;
       drop 2.52% / 2.51% at sign-off, 0.62% / 0.71% own check; 636.89 mW; SIGNOFF OPEN: ir and slack open, 27 items pass, goals, levels, drc and lvs among them
     - e478644
   * - ``036_top_readout_hold``
     - hsb_bank, hsb_stream
     - F3's layouts with feed points from G's grid: whole sign-off with ``--record``
     - +24.2 bank, +7.5 stream (sign-off)
     - 0
     - +7.9 bank, +9.1 stream (sign-off)
     - 
     - 0
     - SIGNOFF PASS at both; drop 0.38% and 0.32%
     - 2d19d5f
   * - ``037_top_timing_repairs``
     - hsb_stream
     - new bank hash: GDS, abstract, whole sign-off with ``--record``
     - +3.1 (sign-off)
     - 0
     - +6.7 (sign-off)
     - 
     - 0
     - 31,375 cells synthesized, 62.1% at the start; SIGNOFF PASS; drop 0.30%, 24.12 mW
     - 014c106, abstract edge df5fe7c
   * - ``037_top_timing_repairs``
     - umbrail_hsb
     - T1 to T8: eight trial layouts through GDS and flat timing
     - -24.9 (T5) to -187.5 (T7) flat
     - -1.61 (T3) to -18.99 (T2) flat
     - 
     - 
     - 0
     - see the record's table
     - 7ee0257 to 9873a8a
   * - ``037_top_timing_repairs``
     - umbrail_hsb
     - T9 (kept): through GDS, views, flat timing, the own checks and the whole sign-off with ``--record``
     - -112.2 flat, -105.4 sign-off
     - -8.56 flat, -6.6 sign-off
     - +1.4 flat at FF, +3.0 sign-off at FF
     - total congestion 274
     - 0
     - 149,642 cells, 60.4% at the start of placement; hold buffers 5.46%; latest sink 636.9 ps, skew 34.5 ps;
       drop 2.52% / 2.51% at sign-off, 0.62% / 0.71% own check; 637.87 mW; sign-off: slack and ir open, DRC not finished
       at the time of this record, every other item passes
     - df5fe7c (equal to 04a4fa7)
   * - ``037_top_timing_repairs``
     - umbrail_hsb
     - T10: the page allocator's decoder again; detailed route stopped at 348 violations after 14 passes
     - not routed
     - 
     - 
     - total congestion 11,782
     - 348 (stopped)
     - 132,986 cells placed, 67.2%
     - f8503b9

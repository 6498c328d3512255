run,date,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,commit or note
lane_1,2026-12-25,lane,place,0.763,0.000,-0.560,,,447561,712e0c0 (ideal clocks; hold before the tree)
chip_1,2026-12-25,chip,place,2.020,0.000,-0.490,,,,fc99ff0 (lane placeholder views; hold at the SRAM inputs before the tree)
lane_2,2026-12-25,lane,route,0.760,0.000,0.100,0,1,,d237c83 working tree (first tree and route; slack on global routes at both corners; one Metal4 short at cfg_data[13] under a strap's via stack)
lane_3,2026-12-25,lane,signoff,1.317,0.000,0.046,0,0,457487,d237c83 working tree (FAIL: port_buffers on scan_in[1] and tx_clk; bench not built without the two-port SRAM and pad views)
lane_4,2026-12-25,lane,signoff,1.116,0.000,0.084,0,0,456089,d237c83 working tree (63 port buffers; layout checks pass; bench failed reset_dsm and disabled_lane on the chip RTL of the time)
lane_5,2026-12-25,lane,signoff,1.116,0.000,0.084,0,0,456089,d237c83 working tree (same layout as lane_4 with --record; only mutants:all fails at 25 of 30 caught and stands in signoff/pending)
chip_2,2026-12-25,chip,cts,1.970,0.000,0.100,,,217102,510e6e5 working tree (placeholder lane views; lane clock ports at 3.2 ns behind a 1.32 pF clock pin; estimates)
chip_3,2026-12-25,chip,global_route,1.960,0.000,-0.130,0,,,510e6e5 working tree (overflow 4 to 0 with no capacity adjustment; placeholder lane views)
chip_4,2026-12-25,chip,route,1.940,0.000,-0.020,0,0,244109,d237c83 working tree (lane's own views; hold in scan shift at the fast corner missed; router markers)
lane_6,2026-12-25,lane,signoff,1.314,0.000,0.091,0,0,,tx_clk kept out of the scan chains; every check passes but record (slack moved; recorded again)
chip_5,2026-12-25,chip,gds,1.950,0.000,0.040,0,0,248847,d237c83 working tree (lane's own views; sign-off slack and clocks pass on a trial configuration; Metal2 40.2% and GatPoly 15.7% after fill)
lane_7,2026-12-25,lane,signoff,1.314,0.000,0.091,0,0,,6119156 + cb65977 configuration: SIGNOFF PASS lane (29 passed)
chip_6,2026-12-25,chip,signoff,1.961,0.000,0.034,0,0,250270,54a42b2 layout; SIGNOFF FAIL: 24 passed; gatesim equiv rtl crossings macros record failed; mutants open
chip_7,2026-12-25,chip,route,1.130,0.000,0.030,0,0,248063,1aca89f working tree (host input registers at 1.10 ns within 0.29 ns of the host mean; strong buffers in the trees; crossing bound on the lanes' scan inputs)
lane_8,2026-12-25,lane,signoff,1.205,0.000,0.092,0,0,360095,27b75c0 + 2ebdd27 (test-mode reset selects as kit multiplexers): SIGNOFF PASS lane (29 passed)
chip_8,2026-12-25,chip,signoff,1.916,0.000,0.011,0,0,250855,64d287f layout: 28 passed; levels (lane run older than the top RTL) and record (its pending row) failed; mutants open
release_1,2026-12-25,chip,signoff,1.916,0.000,0.011,0,0,250855,"0b18c69 clean checkout, make signoff in 68 min: SIGNOFF PASS lane (29), SIGNOFF OPEN chip (30 passed; mutants open), own scripts pass"
eco_1a,2026-12-25,lane,signoff,1.199,0.000,0.136,0,0,360057,231c250..88d209e layout after post-route repair: 25 layout/timing/deck checks passed (bench items not run); record eco_1
eco_1b,2026-12-25,chip,signoff,1.945,0.000,0.111,0,0,,231c250 first repair (slow setup + fast hold only): electrical failed on u_chan_buf2 B_REN/B_MEN slew 0.715 ns at slow; record eco_1
eco_1c,2026-12-25,chip,signoff,,,,0,,,4d61682 clock-path limits: electrical failed on fanout 18 at clk_host_input_buf (tree builder left 18 host inputs on one tap); record eco_1
eco_1d,2026-12-25,chip,signoff,1.399,0.000,0.116,0,0,253360,88d209e layout after five-step repair: 24 layout/timing/deck checks passed incl. DRC and LVS (bench items not run); record eco_1
lane_9,2026-12-25,lane,signoff,1.199,0.000,0.136,0,0,360057,0817ccd..cf6b7b4 layouts after post-route repair; whole sign-off with --record: SIGNOFF PASS lane (29 passed); record eco_1
chip_9,2026-12-25,chip,signoff,1.399,0.000,0.116,0,0,253360,"0817ccd..cf6b7b4 layouts after post-route repair; whole sign-off with --record: SIGNOFF OPEN chip (29 passed; mutants open, 24 of 30); record eco_1"
release_2,2026-12-25,chip,signoff,1.399,0.000,0.116,0,0,253360,"497e8c0 (release 1.0) clean checkout, make signoff in 64 min: SIGNOFF PASS lane (30), SIGNOFF OPEN chip (30 passed; mutants open), own scripts pass; --release: lane PASS, chip FAIL on mutants"
invert_1a,2026-12-25,lane,eco,0.830,0.000,0.130,0,0,360322,5cc8ed5 transmit-polarity ECO on the released lane (flow's timing): 13 cells added; chip ECO then found the lane's clk_dsm pin wire rerouted beside the chip clock branch (3 Metal4 markers at lanes 1 and 2); record invert_1
lane_invert_1,2026-12-25,lane,signoff,1.199,0.000,0.136,0,0,360322,"58cb4b7 layout of invert_1a: SIGNOFF PASS lane_invert (30), before the chip found the pin-wire fault; record invert_1"
invert_1b,2026-12-25,lane,eco,0.830,0.000,0.130,0,0,360322,"54a207d chip wires of pin nets no longer obstructions; pin nets keep their wiring; 13 cells added, 47 nets rerouted, 1027 new shapes clear of chip wires; record invert_1"
lane_invert_2,2026-12-25,lane,signoff,1.199,0.000,0.136,0,0,360322,"99523e4 whole sign-off with --record: SIGNOFF PASS lane_invert (30); frozen 4 of 4, cells added 13; record invert_1"
invert_1c,2026-12-25,chip,eco,1.370,0.000,0.120,0,0,253357,"aab7c9a chip read with the ECO lane's abstract: top DEF equal to the release's, timing equal at every corner and mode; own scripts pass; record invert_1"
chip_invert_1,2026-12-25,chip,signoff,1.399,0.000,0.116,0,0,253357,"6df80db whole sign-off with --record: SIGNOFF OPEN chip_invert (30 passed; mutants open, 24 of 30); frozen 21 of 21; record invert_1"
chip_invert_2,2026-12-25,chip,signoff,,,,,,,50de72e --only bench coverage mutants gatesim: gatesim and mutants could not build the bench (it read dut.u_lane0 inside the design); bench reworked; record invert_1
release_3,2026-12-25,chip,signoff,1.399,0.000,0.116,0,0,253357,"61089ab (release 1.1) clean checkout, make signoff in 61 min: SIGNOFF PASS lane_invert (31), SIGNOFF OPEN chip_invert (31 passed; mutants open, 24 of 30), own scripts pass on the ECO layouts; record release_3"
power_1a,2026-12-26,chip,power,,,,,,,119bdaa working tree on release 1.1 views: own report as make chip-power at typ and slow; u_lane0 41.856 mW with SRAMs 5.594 mW; chip 230.621 mW typ; Power section 5
power_1b,2026-12-26,chip,power,,,,,,,as power_1a at typ with the whole bench run as window (0 to 63893 ns); u_lane0 26.075 mW with SRAMs 3.719 mW
power_1c,2026-12-26,chip,power,,,,,,,as power_1b with every pin of u_lane0 from sign-off's gate-level annotation of release_3; u_lane0 20.371 mW
power_1d,2026-12-26,chip,power,,,,,,,as power_1c with sign-off's parasitics of the lane; u_lane0 20.241 mW
power_1e,2026-12-26,chip,power,,,,,,,as power_1d with the flow platform's standard-cell Liberty; u_lane0 20.251 mW against 23.750 mW in release_3
power_1f,2026-12-26,chip,power,,,,,,,FAIL: as power_1e under the open timer; stopped at the script's annotation count (102163 pins set against 102213)
power_1g,2026-12-26,lane,power,,,,,,,one register under both timers with the inputs of power_1e: u_cic.buffer[0][0] 2.174 uW against 3.311 uW (release_3 3.311 uW)
rebuild_1,2026-12-26,chip,signoff,,,,,,,a702012 make release-1.0 (9.4 min) and release-1.1 (10.3 min) from their commits; release-compare 9 of 9 routed databases equal to runs release_2 and release_3; record rebuild_1
lane_10,2026-12-26,lane,eco,0.231,0.000,0.111,0,0,338591,4818117 gating_1: 41 load-enable gates; sign-off lane power 17.611 mW (release 1.1 23.750); flat chip shift setup -1.032 ns on the downsized reset tree; records gating_1 and chip_10
lane_11,2026-12-26,lane,signoff,0.697,0.000,0.125,0,0,340681,"14ad26b gating_1 with the reset and scan-enable trees kept from downsizing: SIGNOFF FAIL on mutants (25 of 30, bar 26), then listed; lane power 17.611 mW; record gating_1"
chip_10,2026-12-26,chip,eco,1.940,0.000,0.110,0,0,,14ad26b chip rebuilt with the lane_11 views; own scripts pass (flat setup +0.223 ns); record chip_10
chip_11,2026-12-26,chip,signoff,,,,,,,"14ad26b sign-off of chip_10: clocks fail, host port registers 0.566 ns from the domain mean (at most 0.5); mutants open; record chip_10"
gating_2,2026-12-26,lane,eco,0.336,0.000,0.108,0,0,,"0db05ff halfband read data, operands, products and sums gated (55 gates): sign-off lane power 17.410 mW, own u_lane0 35.788 mW; record gating_2"
gating_3,2026-12-26,lane,eco,0.235,0.000,0.107,0,0,,"12b1093 downsizing to 0.05 ns of setup slack, buf_8 clock roots: sign-off lane power 17.294 mW, own u_lane0 35.655 mW (target 33.485, open); record gating_3"
lane_12,2026-12-26,lane,signoff,,,,,,,12b1093 sign-off of gating_3: SIGNOFF OPEN on mutants alone; flat chip shift setup -0.630 ns on a reset tree strung by repair; records gating_3 and chip_10
chip_12,2026-12-26,chip,eco,,,,,,,"b0643c5 chip with the gating_3 lane and a 0.05 ns tree skew bound: host inputs 1.022 ns, host mean 1.629 ns (flow), flat setup -0.630 ns; record chip_10"
lane_13,2026-12-26,lane,signoff,0.570,0.000,0.129,0,0,337103,d9d9f88 with the reset tree built at placement (release 1.2 layout): SIGNOFF OPEN on mutants alone (25 of 30); lane power 17.303 mW; IR 0.051%
chip_13,2026-12-26,chip,signoff,1.977,0.000,0.111,0,0,251140,"e37a80a chip with the lane_13 views and the released 0.15 ns skew bound: SIGNOFF OPEN on mutants (25 of 30) and levels (the lane's open row); own scripts pass (flat +0.117/+0.110 ns); chip power 205.667 mW own, 117.386 mW sign-off"
release_4,2026-12-26,chip,signoff,1.977,0.000,0.111,0,0,251140,"8df8177 (release 1.2) clean checkout, make signoff in 62 min: SIGNOFF OPEN lane (29 passed; mutants open, 25 of 30), SIGNOFF OPEN chip (29 passed; mutants 25 of 30 and levels open), own scripts pass; layouts equal to lane_13 and chip_13; record release_4"
rebuild_2,2026-12-26,chip,signoff,,,,,,,ade246c make release-1.2 from a clean clone of 8df8177 in 11.6 min; release-compare 12 of 12 equal (record rebuild_2)
reset_budget_1,2026-12-26,lane,signoff,0.325,0.000,0.129,0,0,337103,476c2a7 lane shift constraints bound rst_n at 3.85 ns (top share 4.139 ns): lane timing check passes (shift setup +0.325 ns on the bound); lane and chip rebuilt byte-equal to release 1.2 (record reset_budget_1)
lane_a,2026-12-26,lane,mutants,,,,,,,"69074af bench of release 1.2: 25 of 30 (survivors 0 5 8 23 34), control 17 of 20 (record mutation_1)"
lane_p3,2026-12-26,lane,mutants,,,,,,,"ade246c patience 3: 25 of 30 (0 set aside in 10.79 s; 35 survives), proof limits unchanged at 12 s (record mutation_1)"
lane_p10,2026-12-26,lane,mutants,,,,,,,"ade246c patience 10: 25 of 30, proof limits unchanged (record mutation_1)"
lane_b,2026-12-26,lane,mutants,,,,,,,"f0ca5fd reset check at each rst_dsm_n fall: 25 of 30, control 18 of 20 (97 caught by reset_dsm) (record mutation_1)"
lane_c,2026-12-26,lane,mutants,,,,,,,"a0bb33c exact INVERT checks and patience 3: 25 of 30 (0 5 8 23 34), control 18 of 20; every mutant caught in release_4 caught (record mutation_1)"
chip_a,2026-12-26,chip,mutants,,,,,,,"69074af bench of release 1.2: 25 of 30 (1 6 14 15 25), control 16 of 20 (record mutation_1)"
chip_p3,2026-12-26,chip,mutants,,,,,,,"ade246c patience 3: same figures, proof limits unchanged at 27 s (record mutation_1)"
chip_b,2026-12-26,chip,mutants,,,,,,,f0ca5fd reset check: same figures (record mutation_1)
chip_c,2026-12-26,chip,mutants,,,,,,,"a0bb33c exact INVERT checks and patience 3: 25 of 30, control 16 of 20; every mutant caught in release_4 caught (record mutation_1)"
lane_q,2026-12-26,lane,mutants,,,,,,,"9cea5c0 2 cores, lighter load: 25 of 30 (0 set aside in 10.90 s; 35 survives), control 18 of 20 (record mutation_1)"
lane_d,2026-12-26,lane,mutants,,,,,,,"ebc6ca5 with the final testbench; command 1.6d with patience 3: 25 of 30 (0 5 8 23 34; proof limits 20 and 12 s CPU unchanged), control 18 of 20 (record mutation_1)"
chip_d,2026-12-26,chip,mutants,,,,,,,"ebc6ca5 with the final testbench; command 1.6d with patience 3: 25 of 30 (1 6 14 15 25; proof limits 20 and 27 s CPU unchanged), control 16 of 20 (record mutation_1)"
antenna_1,2026-12-26,chip,antenna,,,,,,,5178ac5 check-antenna-strict on the layouts of release 1.3: 0 markers on the lane (279 s) and on the chip (2690 s); 8 markers (one net; Metal4 ratio 324.8 against 200) with the chip's 261 diodes taken out while the kit's deck found 0 (record antenna_1)
release_5_pre,2026-12-26,chip,signoff,1.977,0.000,0.111,0,0,251140,"b399f46 clean checkout make signoff before the antenna check, 103 min: SIGNOFF OPEN lane (mutants), SIGNOFF OPEN chip (mutants and levels), eight own scripts pass (record release_5)"
release_5,2026-12-26,chip,signoff,1.977,0.000,0.111,0,0,251140,"e240d51 (release 1.3) clean checkout make signoff in 144 min: SIGNOFF OPEN lane (29 passed; mutants 25 of 30), SIGNOFF OPEN chip (29 passed; mutants 25 of 30 and levels), nine own scripts pass; layouts equal to release 1.2's (record release_5)"
rebuild_3,2026-12-26,chip,signoff,,,,,,,"46be2b9 make release-1.3 from a clean clone of e240d51 in 24.8 min; release-compare 3 of 3 equal for release 1.3, 3 of 15 in all since releases 1.0 to 1.2 were not built in that folder (record rebuild_3)"
lane_14,2026-12-26,lane,eco,0.134,0.000,0.123,0,0,343662,"3ecff4c lane outline derived at 52% with 30 spare groups counted (2,280 x 193 sites and rows, 52.10% at the start); floorplan check 29 of 29, and it fails on release 1.3's outline and without spares; flow's own post-route figures (record outline_1)"
chip_14a,2026-12-26,chip,eco,,,,,,,"7aa0bd9 chip on the release 1.4 lane (2,940 x 2,770 um), 36 spare groups on a 150 um grid clear of both planned regions: top's reset share 3.362 ns, host input registers 277 um from a spare; replaced (record outline_1)"
chip_14b,2026-12-26,chip,eco,,,,,,,"b52bac1 spare groups clear of the root region only, 40 groups: the register strip between the channel buffers had no spare; replaced before its own checks (record outline_1)"
chip_14c,2026-12-26,chip,eco,,,,,,,"spare grid of 148 x 194 um in three rows, 44 groups: top's reset share 5.200 ns with the lane reset selects left to the placer, over the 3.40 ns then held; replaced (record outline_1)"
chip_14d,2026-12-26,chip,eco,1.980,0.000,0.080,0,0,258773,"516d1c8 rst_dsm_n's direct loads in the root region: share 3.849 ns, held at 3.90 ns (lane bound 4.10 ns); the release 1.4 layout (record outline_1)"
lane_15,2026-12-26,lane,signoff,0.544,0.000,0.130,0,0,343662,"516d1c8 whole lane sign-off with --record on lane_14, 22.6 min: SIGNOFF OPEN on mutants alone (25 of 30; control 18 of 20); power 17.695 mW; IR 0.055% (record outline_1)"
chip_15,2026-12-26,chip,signoff,1.980,0.000,0.113,0,0,258773,"516d1c8 whole chip sign-off with --record on chip_14d, 31.3 min: SIGNOFF OPEN on mutants (25 of 30; control 16 of 20) and levels; power 119.252 mW; IR 0.856%; nine own scripts pass (record outline_1)"
release_6,2026-12-26,chip,signoff,1.980,0.000,0.113,0,0,258773,"822d9eb (release 1.4) clean checkout make signoff in 115 min: SIGNOFF OPEN lane (29 passed; mutants 25 of 30), SIGNOFF OPEN chip (29 passed; mutants 25 of 30 and levels), record checks pass at both levels, nine own scripts pass; layouts equal to the record runs' (record release_6)"
rebuild_4,2026-12-26,chip,signoff,,,,,,,"3f829c2 make release-1.4 from a clone of 822d9eb in 21.3 min; lane DEF, lane GDS and chip DEF equal to run release_6's (record rebuild_4)"
idle_1,2026-12-26,lane,eco,0.081,0.000,0.124,0,0,343662,"c1176f2..3f829c2 idle-pattern ECO on release 1.4's routed lane: 19 spares, 53 nets changed and rerouted, 0 cells added, removed, moved or resized, 0 router markers, EQUIVALENT to the patched RTL; chip top with the new lane: 0 DEF lines changed, timing as release 1.4, nine own scripts pass (record idle_1)"
rebuild_5,2026-12-26,chip,signoff,,,,,,,"3f829c2 make release-1.0 to release-1.3 in one clone after rebuild_4 (13.8, 21.9, 27.6 and 27.4 min); release-compare 18 of 18 lines equal for releases 1.0 to 1.4 (record rebuild_5)"
lane_16,2026-12-26,lane,signoff,0.544,0.000,0.130,0,0,343662,"2dcf6ed whole lane_idle sign-off with --record on the ECO lane, 51.8 min: FAIL on the mutation draw alone (25 of 30, release 1.4's survivors), pending row added; frozen 11 of 11, 0 cells changed, 53 nets rerouted; power 17.700 mW; IR 0.056% (record idle_2)"
chip_16,2026-12-26,chip,signoff,1.980,0.000,0.113,0,0,258773,"2dcf6ed whole chip_idle sign-off with --record, 66.4 min: FAIL on the mutation draw (25 of 30, release 1.4's survivors) and levels, pending row added; frozen 21 of 21, 0 nets rerouted; power 119.271 mW; IR 0.856% (record idle_2)"
release_7,2026-12-26,chip,signoff,1.980,0.000,0.113,0,0,258773,"2dcf6ed (release 1.5) clean checkout make signoff in 137 min: release 1.4 equal to release_6, ECO EQUIVALENT, SIGNOFF OPEN lane_idle (30 passed; mutants 25 of 30), SIGNOFF OPEN chip_idle (30 passed; mutants 25 of 30 and levels), frozen and record pass at both levels, nine own scripts pass; ECO layouts equal to the record runs' (record release_7)"
grade_1,2026-12-27,lane,eco,0.047,0.000,0.127,0,0,348329,"aacf2a2..24dae5d release 1.5 folded into the sources, synthesised at 6.510 ns with the derived budgets; outline derived again (2,292 x 194 sites, 806,769 um2); placed +0.030 ns, every path class met after routing, so no RTL change; flow's own final figures (record grade_1)"
grade_1,2026-12-27,chip,eco,0.09,0.000,0.11,0,0,261903,"24dae5d chip on the release 1.6 lane (2,951 x 2,770 um): first routing left 2 markers at lane pin tx_phase and 22 antennas, cured by the lane's Metal3 band under its pins; placed -0.42 ns on tx pins against ideal forwarded clocks, +0.38 ns on registers; flow's own final figures (record grade_1)"
lane_17,2026-12-27,lane,signoff,0.346,0.000,0.131,0,0,348329,"1e88db9 whole lane sign-off at 153.6 MHz with --record, 29.7 min: FAIL on release 1.4's die-area goal alone, OPEN on mutants (25 of 30, release 1.5's survivors); power 22.114 mW; IR 0.077%; a first attempt with the bench at 6.510 ns failed its workload run on the bench's rounding and could not run coverage (record grade_2)"
chip_17,2026-12-27,chip,signoff,0.168,0.000,0.113,0,0,261903,"e223004 whole chip sign-off at 153.6 MHz with --record, 37.8 min: 28 passed, OPEN on mutants (25 of 30), levels FAIL reading lane_17; power 149.154 mW; IR 1.072%; 122.88 MHz timing groups on the same layouts: setup +1.975 ns (lane +0.458 ns), hold +0.113 ns (lane +0.131 ns) (record grade_2)"
rebuild_6,2026-12-27,chip,signoff,,,,,,,"make release-1.5 from 2c3dd99's tree, building commit 2dcf6ed in 45.7 min; its lane and chip DEFs and the ECO lane's DEF and GDS and ECO chip's DEF equal to run release_7's, 5 of 5 (record rebuild_6)"
rebuild_7,2026-12-27,chip,signoff,,,,,,,"2c3dd99 make release-1.0 to release-1.4 in one folder after rebuild_6 (15.1, 16.5, 24.8, 28.3 and 18.8 min); release-compare 23 of 23 lines equal for releases 1.0 to 1.5 (record rebuild_7)"
release_8,2026-12-27,chip,signoff,0.168,0.000,0.113,0,0,261903,"b84b36b (release 1.6) clean checkout make signoff in 158.5 min: SIGNOFF OPEN lane (29 passed; mutants 25 of 30), SIGNOFF OPEN chip (29 passed; mutants 25 of 30 and levels), record checks pass at both levels, 122.88 MHz timing groups on the same layouts pass their slack, nine own scripts pass, 15 of 15 idle test-bug checks fail as named, hand-off of both grades; layouts equal to the record runs (record release_8)"
lane_18,2026-12-28,lane,signoff,0.346,0.000,0.131,0,0,348329,"lane of 71257d2's sources (unchanged since), whole lane sign-off at 153.6 MHz in 46 min: SIGNOFF OPEN on mutants alone (25 of 30, release 1.6's survivors); figures equal to lane_17 (record chip_18)"
chip_18,2026-12-28,chip,signoff,0.148,0.000,0.114,0,0,261695,"0f39d12 clk_dsm pad buffer and reset share bound, whole chip sign-off at 153.6 MHz with --record in 44 min: 28 passed, OPEN on mutants (25 of 30) and levels reading lane_18; power 149.155 mW; IR 1.072%; own scripts 9 of 9 pass (p2c 0.181 ns, share 3.760 ns); 122.88 MHz timing groups: setup +1.973 ns, hold +0.114 ns (record chip_18)"
release_9,2026-12-28,chip,signoff,0.148,0.000,0.114,0,0,261695,"8bd8173 (release 1.6.1) clean checkout make signoff in 112.9 min: SIGNOFF OPEN lane (29 passed; mutants 25 of 30), SIGNOFF OPEN chip (29 passed; mutants 25 of 30 and levels), record checks pass at both levels, 122.88 MHz timing groups on the same layouts pass their slack, nine own scripts pass, 15 of 15 idle test-bug checks fail as named, hand-off of both grades; layouts equal to runs lane_18 and chip_18 (record release_9)"

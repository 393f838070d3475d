run,rtl,stage,cells,clk_core_wns_ps,clk_csr_wns_ps,clk_fab_wns_ps,tns_ps,hold_wns_ps,overflow,drc,design_area_um2,utilization_pct,record
synth-01,first complete RTL,synthesis,87214,,,,,,,,54034,,synth-01.rst
place-01,first complete RTL,placed,,-149.2,198.6,-422.8,-48714,,,,57807,63,place-01.rst
place-02,first complete RTL,placed,,-305.0,21.7,-344.6,-406627,,0.099,,58186,64,place-01.rst
place-03,first complete RTL,placed and repaired,,6.9,187.2,-160.9,-36649,,0.094,,58434,64,place-01.rst
place-04,first complete RTL,placed and repaired,,-21.4,210.5,-88.4,-17355,,0.096,,59150,65,place-01.rst
synth-02,second RTL,synthesis,94016,,,,,,,,54889,,synth-02.rst
place-05,second RTL,placed and repaired,112828,-113.0,180.6,-102.1,-40890,,0.099,,58843,63,place-05.rst
place-06,second RTL,placed and repaired,,-19.7,166.8,-74.9,-13893,,0.096,,58959,63,place-06.rst
synth-03,third RTL (egress and parity changes),synthesis,93126,,,,,,,,54901,,place-07.rst
place-07,third RTL (egress and parity changes),placed and repaired,112249,15.9,213.9,23.9,0,,0.096,,59117,64,place-07.rst
synth-04,RTL timing fixes (b1090b0 plus parity/egress/extent/flush),synthesis,89320,,,,,,,,54658,,place-08.rst
place-08,RTL timing fixes,placed and repaired,106273,33.7,115.5,39.7,0,,,,58586,63,place-08.rst
cts-01,third RTL (egress and parity changes),clock tree (LVT tree),,,,,,,,,,,cts-01.rst
cts-02,third RTL (egress and parity changes),clock tree and repair (hold margin 20 ps),,-3.6,,,,,,,,,cts-01.rst
cts-03,third RTL (egress and parity changes),clock tree and repair (hold margin 5 ps),115821,6.0,149.7,1.6,0,2.3,,,,,cts-01.rst
cts-04,third RTL (egress and parity changes),clock tree and repair in both modes,119087,18.6,41.7,6.0,0,2.5,,,,,cts-01.rst
route-01,third RTL (egress and parity changes),routed with fill and GDS,122029,26.2,40.4,-0.8,-0.8,7.1,9 gcell edges,0,60129,65,route-01.rst
cts-05,RTL timing fixes,clock tree and repair in both modes,111725,11.8,71.6,18.9,0,5.4,,,,,route-02.rst
route-02,RTL timing fixes,routed with fill and GDS,115007,21.8,47.2,1.9,0,4.5,5 gcell edges,0,59391,64,route-02.rst
route-03,RTL timing fixes,routed with fill (setup margin 10 ps after global routing),114581,41.1,72.3,23.4,0,4.2,16 gcell edges,0,59440,64,route-03.rst
route-04,RTL timing fixes,routed with synchronizers together and scan_out buffers; schedule ECO resizing,118202,12.6,97.6,15.0,0,-0.1,4 gcell edges,0,,,route-04.rst
route-05,RTL timing fixes,routed without hold repair after placement; ECO with delay buffers,116802,14.7,89.5,16.4,0,5.9,5 gcell edges,0,,,route-05.rst
route-06,RTL timing fixes (commit 74efe2c flow),routed with ECO and final; sign-off slack,118206,20.3,97.6,15.0,0,4.0,4 gcell edges,0,,,route-06.rst
route-07,RTL timing fixes,routed with the scan enable tree and every buffered port net kept; mode shift hold failed,121068,27.6,30.4,6.3,0,3.5,,0,,,route-07.rst
eco-01,RTL timing fixes,schedule ECO trials on one routed database (tap moves kept; tree resizing dropped),,,,,,,,,,,eco-01.rst
route-08,RTL timing fixes (commit 5527df4 flow),routed with the electrical fixes and the ECO; whole sign-off run FAIL on electrical alone,117513,20.0,62.5,6.9,0,5.8,,0,,,route-08.rst
route-09,decoded parity read index (ba3d436),routed with the scan enable tree from the floorplan; ECO rerouted tree nets (skew 67 ps) until it kept them,116426,51.4,101.7,29.7,0,-1.5,,0,,,route-09.rst
route-10,decoded parity read index (ba3d436),routed with hold margin 10 ps and ECO hold at 6 ps; sign-off slack and electrical pass,116544,22.4,95.5,17.8,0,4.6,,0,,,route-10.rst
make-signoff-01,decoded parity read index (ba3d436),make signoff on route-10 with a planted PARTIAL verdict and a broken netlist: exit 2,,,,,,,,,,,make-signoff-01.rst
signoff-01,decoded parity read index (ba3d436),whole sign-off of route-10 from a clean checkout: IR drop 3.12% on VDD failed; stopped after 74 minutes,116544,22.4,95.5,17.8,0,6.1,,0,,,signoff-01.rst
route-11,decoded parity read index (ba3d436),routed with M8 and M9 at 5.4 um and ECO hold on synchronizer nets,118356,33.6,59.5,19.4,0,4.3,,0,,,route-11.rst
release-1.0,decoded parity read index (ba3d436),make signoff from a clean checkout of f3e1e60: SIGNOFF PASS and every own part passes,118356,40.7,70.6,19.0,0,3.2,,0,,,release-1.0.rst
release-1.0-release,decoded parity read index (ba3d436),signoff run --release on the release-1.0 files: SIGNOFF PASS with the record compared,118356,40.7,70.6,19.0,0,3.2,,0,,,release-1.0.rst
place-09,parity pair ring (3ff9d94),placed: regions for the parity unit in channel A tried and dropped (clock tree skew up to 126 ps),,27.2,135.8,29.3,,,,,58431,63,place-09.rst
route-12,parity pair ring (3ff9d94),routed with clock gates placed before the enable tree and ECO scan input buffers sized to the func bound,106606,13.6,120.4,14.4,0,6.6,,0,,,route-12.rst
release-1.1,parity pair ring (3ff9d94),make signoff from a clean checkout of 75f7e86: SIGNOFF PASS; own parts pass except equivalence (no answer in 1800 s),106606,24.9,124.0,14.1,0,3.3,,0,,,release-1.1.rst
release-1.1-release,parity pair ring (3ff9d94),signoff run --release on the release-1.1 files: SIGNOFF PASS with the record compared,106606,24.9,124.0,14.1,0,3.3,,0,,,release-1.1.rst
route-13,decoded parity head read (db0438b),routed with the flow of release 1.1: clk_core insertion 428.6 ps and skew 94.0 ps,113674,26.7,60.6,16.3,0,7.2,,,,,route-13.rst
cts-06,decoded parity head read (db0438b),tree builder alone on the placed databases of route-13 and release 1.1 with two buffer lists,,,,,,,,,,,route-13.rst
route-14,decoded parity head read (db0438b),routed with a tree of BUFx8 and BUFx12f and the clock muxes kept: skew 69.2 ps,111520,-4.7,107.7,-2.9,,7.4,,,,,route-13.rst
route-15,decoded parity head read (db0438b),routed with the schedule buffers at their tap nets: skew 39.5 ps; clk_fab inputs behind surplus hold buffers,110393,28.7,102.7,-12.7,-40.5,8.2,,,,,route-13.rst
cts-07,decoded parity head read (db0438b),clock tree with the parity unit held in channel A (three trials): skew 83.5 to 126.7 ps,,-35.4,,-21.3,,,,,,,route-13.rst
release-1.2-a,decoded parity head read (db0438b),make signoff from a clean checkout of 2754d1b: electrical (mux select slew 372 ps) and slack (-0.6 ps) failed; sign-off stopped by the memory limit after 21 checks,110296,,,,,,,,,,release-1.2.rst
release-1.2,decoded parity head read (db0438b),make signoff from a clean checkout of c9f73bc: SIGNOFF PASS; every own part passes (equivalence proved in 30 s),110075,22.4,106.8,15.7,0,7.8,,0,,61.47,release-1.2.rst
release-1.2-release,decoded parity head read (db0438b),signoff run --release on the release-1.2 files: SIGNOFF PASS with the record compared,110075,22.4,106.8,15.7,0,7.8,,0,,61.47,release-1.2.rst
place-10,decoded parity head read (db0438b),clock tree with the parity unit drawn into channel A by a region released after global placement: slots 0 and 1 pushed out; skew 43.4 ps,,-1.8,6.3,-0.9,-2.7,,,,,,route-16.rst
route-16,decoded parity head read (db0438b),routed with slots 0 and 1 and the parity unit drawn into channel A and long SRAM read wires repeated in the ECO: skew 36.7 ps,110742,14.7,73.2,19.9,0,7.4,,0,,61.47,route-16.rst
release-1.3-a,decoded parity head read (db0438b),make signoff from a clean checkout of df7ce08 (route-16 rebuilt): clocks failed (loop flop clock slew 86.7 ps at TT); 27 passed; every own part passed,110742,28.9,77.7,18.0,0,7.3,,0,,61.47,release-1.3.rst
route-17,decoded parity head read (db0438b),route-16 with the loop cluster on a tree net within 20 um: loop flop clock slew 50.4 ps at TT (flow extraction),110480,32.7,80.3,25.4,0,8.4,,0,,61.47,route-16.rst
release-1.3,decoded parity head read (db0438b),make signoff from a clean checkout of 04b068e: SIGNOFF PASS; every own part passes; slots 0 and 1 and the parity unit in channel A,110480,43.2,75.6,18.9,0,8.1,,0,,61.47,release-1.3.rst
release-1.3-release,decoded parity head read (db0438b),signoff run --release on the release-1.3 files (clean checkout of 04b068e): SIGNOFF PASS (29 passed, the record check among them),110480,43.2,75.6,18.9,0,8.1,,0,,61.47,release-1.3.rst
route-18,power-fail level and toggle spacing (a6dd387),release 1.3's flow on the new netlist: SRAM group 65.1 ps from schedule and clk_core skew 64.6 ps after the ECO moved a buffer onto an upper tree net; shift hold -33.4 ps at FF,108321,9.7,44.8,3.1,0,-33.4,,0,,61.53,route-18.rst
route-19,power-fail level and toggle spacing (a6dd387),schedule buffers hung beside a pin of their tree net: skew 45.7 ps; slot 1's odd SRAM 38.3 ps late after its delay buffer's wire was routed again,109867,16.8,57.1,10.4,0,7.4,,0,,61.53,route-18.rst
route-20,power-fail level and toggle spacing (a6dd387),a lone pin's delay buffer beside the pin: SRAM group 9.0 ps and loop group 3.5 ps from schedule; sign-off slack electrical and routing pass,109867,16.7,57.1,10.4,0,7.4,,0,,61.53,route-18.rst
route-21,power-fail level and toggle spacing (a6dd387),route-20's flow with the channel A stray moved back after placement repair: another clock tree; sign-off slack failed by 1.8 ps at a pass-through input behind a weak repair buffer,109273,7.1,116.2,2.6,0,7.4,,0,,61.53,route-18.rst
route-22,power-fail level and toggle spacing (a6dd387),the ECO repeats the wire of a weak driver on near-critical paths: sign-off slack passes (+2.5 ps at a pass-through input),109274,7.1,116.2,6.5,0,7.4,,0,,61.53,route-18.rst
release-1.4-a,power-fail level and toggle spacing (a6dd387),make signoff from a clean checkout of 6ff0c5a (route-20 rebuilt): SIGNOFF PASS and every own part passed; the floorplan check of make test failed (a parity register 0.9 um outside channel A); release run stopped,109867,20.0,64.6,18.7,0,5.1,,0,,61.53,release-1.4.rst
release-1.4,power-fail level and toggle spacing (a6dd387),make signoff from a clean checkout of 9cf5f70: SIGNOFF PASS; every own part passes; the floorplan check passes,109274,18.5,119.0,2.5,0,7.2,,0,,61.53,release-1.4.rst
release-1.4-release,power-fail level and toggle spacing (a6dd387),signoff run --release on the release-1.4 files (clean checkout of 9cf5f70): SIGNOFF PASS (29 passed; the record check among them),109274,18.5,119.0,2.5,0,7.2,,0,,61.53,release-1.4.rst

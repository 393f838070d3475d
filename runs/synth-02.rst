synth-02: second RTL, and the cell count by slot count
=======================================================

The RTL after the fixes of the top's connections to the control unit and the
slots, synthesized as in synth-01.

========================== ============
Figure                     Value
========================== ============
Cells                      94,016
Registers                  21,574
Cell area, SRAMs included  54,889 um2
Standard cell area         13,611 um2
========================== ============

Synthesis estimated the worst path from ``u_funnel.fbA_row[8]`` to
``u_parity.wr_data[31]`` and missed clk_fab's 625 ps by 60 ps on its own
estimate, which reports the least slack of all clocks against the shortest
period.

The same RTL at other slot counts, synthesized alone for the count (no layout):

===== ======== ========== ==============
SLOTS Cells    Registers  Area (um2)
===== ======== ========== ==============
4     83,939   19,242     42,526
5     88,246   20,253     48,660
6     94,016   21,574     54,889
===== ======== ========== ==============

Each slot adds about 5,000 to 5,800 cells. The planned 82,000 placed cells lie
nearest to four slots, but placement adds port buffers and repair buffers (see
place-05), so the placed count is above the synthesized one at any slot count.
The floorplan scripts place six slots only.

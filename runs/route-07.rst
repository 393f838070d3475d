route-07: scan enable tree and kept port nets (not adopted)
===========================================================

Sign-off's electrical check failed on route-06 with two items::

    fail slew/func/SS: 288 pins over; worst u_passthru.stage2_data[171]$_DFF_P_/SE 0.7515 ns (at most 0.32)
    fail port_buffers: 1 ports meet logic with no buffer or pad between: eg_ready

Diagnosis
---------

Tracing ``u_passthru.stage2_data[171]/SE`` back through ``build/final.v`` of
route-06 gave a chain of eleven ``INVx1`` and one ``BUFx2`` (``rebuffer*``
cells) between the pin and the port. The flow's SDC holds scan_en at 0 by case
analysis, so timing shows repair no slew on that net, and repair buffered its
22,807 pins (22,796 scan inputs and the clock gates' and logic's pins) by
load alone.

``eg_ready`` drove its port buffer ``input290`` and, beside it, a gate that a
timing repair before detailed placement had moved there (``remap29550`` in
this run, a NOR2 and an OR2 in route-06).

Changes tried
-------------

1. ``flow/scan/enable_tree.tcl`` (sourced after global placement): the
   scan_en sinks are split by location into groups of at most 20, each under a
   ``BUFx4f``, then grouped by 10 under ``BUFx6f``, ``BUFx8`` and ``BUFx12f``
   up to one root and a port buffer beside the pin; the tree is kept from
   repair. ``flow/post_floorplan.tcl`` keeps the scan_en net from buffering
   until then (the first attempt found only 2 loads on the port net after
   global placement: the placement's repair had already built the chain).
2. Every signal port net was kept from repair after global placement.

Result: 22,807 sinks under 1,271 buffers in 5 levels. With change 2 as first
written (every port net kept), the tree stage gave clk_fab hold of -58.1 ps at
SS on 16 pass-through inputs (``rr_in_data[381]`` drives its flop with no port
buffer, and the kept net took no hold buffer); the run was stopped there.
Keeping only nets between a port and its buffer alone (1,685 nets) gave, on
the routed and extracted design:

=================================== ============ ============
Figure                              route-06     route-07
=================================== ============ ============
Setup at SS, clk_core / clk_fab     +20.3 / +15.0 +27.6 / +6.3
Hold at FF, mode func               +4.0         +3.5
Hold at FF, mode shift              met          -31.5 (770 ends)
Hold at SS, mode shift              met          -62.9 (471 ends)
clk_core skew at SS                 49.7         60.7
Hold buffers                        4.93%        5.93%
=================================== ============ ============

Mode shift failed on ``eg_ready`` to the egress flops and on pass-through
inputs. The clock path of mode shift read, at FF::

    13.1   16.2 ^ input1097/Y (BUFx16f_ASAP7_75t_SL)
    81.7   97.9 ^ load_slew39740/Y (BUFx2_ASAP7_75t_R)
    26.8  124.8 ^ u_mux_fab.u_mux/Y (AO22x2_ASAP7_75t_SL)

In mode func scan_clk is no clock, so repair had put a ``BUFx2`` on the net
from the scan_clk port buffer to the clk_fab and clk_csr muxes, 40 um away,
and in mode shift the clk_fab registers were clocked 71 ps after the mean
arrival of scan_clk that the port budgets count from. The repair after global
routing reported::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-9488] 598 endpoints that miss hold take setup slack, which setup repair has to win back.

and ``eg_ready`` still drove ``remap29550`` beside its buffer, on a net that
was now kept: the gate was already there after global placement.

Fixes carried into route-08
---------------------------

- The scan_clk port buffer is sized to ``BUFx16f`` after global placement and
  kept with its net, so no repair buffer stands before the muxes;
  ``flow/pre_cts.tcl`` checks that it stands.
- After global placement, the other loads of an input port net move behind
  its port buffer, and only then is the net kept.

r10: a second ECO round on the slice
====================================

r10's ECO judged its new buffers by wire-load models, and once routed it lost what it had gained on
paper: the ECO's estimate ended at 0 ps of setup and no slew miss, and sign-off read -23.6 ps, hold
-4.3 ps and 45 slew misses (``r10_slice_trunk_repeaters.rst``). A second round reads the first one's
routed wires and extracted parasitics, so every net that the first round touched is now judged by
its real wire. ``flow/stage.sh`` runs the ECO in rounds (``ECO_ROUNDS``), each on the routed and
extracted result of the one before, with margins given by round. The second round aimed at 20 ps of
setup and 15 ps of hold margin. Three tries start from r10's released ECO and were built beside it;
none is part of the build, whose slice stays r10 after its one round.

Round 2 with only the changed nets routed
-----------------------------------------

The first try routed only the nets that the round changed, so that the rest would keep the wires
that its repairs had read::

   ECO before   worst slack max -23.6   worst slack min -4.3
   [INFO RSZ-0038] Inserted 88 buffers in 132 nets.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   ECO setup    worst slack max -3.5
   [INFO RSZ-0032] Inserted 1372 hold buffers.
   [INFO FLW-0942] 1 nets over the slew limit got a buffer halfway.
   [INFO FLW-0940] 3067 nets rerouted after the ECO.

The router stopped after two and a half minutes on a scan-enable pin of an untouched flop beside the
new cells (``DRT-1231`` on ``u_miss_tracker/entry_key\[1\]\[224\]_reg/SE``), as in r8e. A second
detailed route in the same session did not start afresh: it kept the stopped run's 1,773 violations
through 64 passes. The ECO's route now ends there, ``flow/stage.sh`` lists the pin, and the next run
takes the wires off that pin's net as well. With ``scan_en_tree_0_387_net`` listed, the changed nets
routed with no violation in 14 minutes (16.5 GB).

The result was far worse than its estimate. The flow's final report read -87.1 ps of setup (TNS
-4.0 ns) and 7 slew misses up to 0.447 ns. The worst path is the allocation loop again, but it now
ends through ``clone25001``, a copy of a buffer that the round's setup repair made (RSZ-0049, 8 copies;
the first round made none). The copy stands away from its driver, so the net into it carries 45 ps of
wire at 136 ps of slew, and the copy itself (``BUFx4``, RVT) takes 96 ps into its 8 loads. The repair
had judged both by wire-load models and read -3.5 ps. The rest of the path has r10's delays: the two
long nets of the loop (``u_miss_tracker/_05059_`` and ``net9333``) carry 25 and 46 ps of wire in both.

Round 2 with every net routed again
-----------------------------------

The second try routed every net again, as the first round does, with the same repairs and one step
more: the port registers that stood over 40 ps after the mean clock arrival at the slow corner moved,
for each leaf driver, to a copy of it that the leaf driver's parent's input drives, one stage up the
tree (``ECO_PORT_SKEW_PS``)::

   [INFO FLW-0949] Port registers: 312 later than the mean (325.9 ps, slow) by over 40 ps moved to 25
   leaf copies one stage up; 0 earlier by over it; latest now 386.5 ps with the new nets by wire-load models.

The route took 40 minutes with no violation. Sign-off (``--only slack,clocks,electrical``) read:

::

   fail setup/func/SS: -0.055738 ns (at least 0), u_key_cache/u_tag1/u_macro/rd_out[0] to u_miss_tracker/entry_key[1][31]_reg/D; 84 of 27340 endpoints miss, by 1.051 ns in all
   fail hold/func/FF: -0.024073 ns (at least 0), u_hold_buffer.stage_data[0][964]_reg/QN to u_hold_buffer.u_lane1_col3/u_macro/wd_in[68]; 24 of 27340 endpoints miss, by 0.2628 ns in all
   fail slew/func/SS: 4 pins over; worst u_hold_buffer.stage_data[0][1012]_reg/D 0.3296 ns (at most 0.32)
   fail port_skew/func/SS/core_clk: 0.060292 ns (at most 0.04715), u_hdr_check.cfg_version_mask[13]_reg/CLK at 0.3862, mean 0.3259; 187 of 2299 port registers over

Slew is nearly closed (4 pins, 10 ps over), since the first round's buffers are now judged by their
routed wires. Setup is lost through the same gate copy as in the first try (``clone24993``: 39 ps of
wire in, 90 ps through it), so the cause is the setup repair's gate cloning, not the partial route.
The port-register step did not work once routed: each leaf copy hangs on a branch net far above it,
so its long new wire gave back the stage it saved, and its load made the branch's other leaves later.
At the typical and fast corners more port registers stand out than before (203 and 219, against 99
and 35). Hold now misses on 24 endpoints, from the staging registers into the SRAMs' write data
(-24.1 ps), where the register and its SRAM share a leaf driver and the data path came out faster
than the round's repairs had judged it. The moved registers are not on these paths; why they came out
faster has not been traced.

The third try was the second with setup repair kept from copying gates (``ECO_GATE_CLONING`` 0),
every net again routed with no violation:

::

   fail setup/func/SS: -0.019267 ns (at least 0), u_key_cache/u_tag1/u_macro/rd_out[0] to u_miss_tracker/entry_key[1][183]_reg/D; 80 of 27340 endpoints miss, by 0.4543 ns in all
   fail hold/func/FF: -0.0233 ns (at least 0), u_hold_buffer.stage_data[0][964]_reg/QN to u_hold_buffer.u_lane1_col3/u_macro/wd_in[68]; 21 of 27340 endpoints miss, by 0.246 ns in all
   fail slew/func/SS: 3 pins over; worst u_hold_buffer.stage_data[0][869]_reg/D 0.3278 ns (at most 0.32)

Setup is now 4.3 ps better than r10's and slew nearly closed, but the hold misses into the SRAMs stay,
and the port-register step, which this try still took, leaves the clock check as in the second. None
of the three is taken into the build: each fails a check that r10 after its ECO passes or misses by
less. A round without the port-register step and without gate copies, which these figures point to,
has not been run; its timing views would also need the top built again on them.

.. list-table::
   :header-rows: 1

   * - Figure
     - r10 after its ECO (sign-off)
     - round 2, changed nets routed (flow's report)
     - round 2, every net routed (sign-off)
     - round 2, no gate copies (sign-off)
   * - setup, slow (ps), TNS (ns)
     - -23.6, -1.18
     - -87.1, -4.0
     - -55.7, -1.05
     - -19.3, -0.45
   * - hold, fast (ps)
     - -4.3
     - 
     - -24.1
     - -23.3
   * - slew misses, worst (ns)
     - 45, 0.378
     - 7, 0.447
     - 4, 0.330
     - 3, 0.328
   * - port registers over 47.15 ps, largest distance (ps)
     - 129, 60.0
     - 
     - 187, 60.3
     - 187, 60.1

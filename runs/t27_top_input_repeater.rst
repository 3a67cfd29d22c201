t26 and t27: the top on r11d's views, and a repeater at one input port
=======================================================================

t26 is the top built from synthesis on the views of r11d (``runs/r11d_slice_tree_balance.rst``)
with t25's flow and its three ECO rounds (``make top``, 8 threads). t27 is t26 with a fourth ECO
round on its routed database. t25, the top on r11c, is replaced by them.

t26
---

The ECO's rounds on t26, as the round logs give them:

- Round 1: 13 buffers on 54 nets over the slew limit, 11 cells resized for setup, 85 hold buffers,
  27 buffers halfway on nets left over the limit, 357 repeaters on 175 output nets over 100 um, 2
  margin repeaters (``key_req_ready[0]`` and ``net7094``), 1,369 runs past the slices (1,335 drivers
  resized, 33 buffers), 2,335 nets routed again with 0 violations.
- Round 2: 13 cells resized for setup, 1 hold buffer, 9 nets routed again, 0 violations.
- Round 3: 5 of the lead chain's buffers to SLVT (``clock_lead_register_0_19`` to ``_15``); the sixth
  read -0.3 ps against -0.2 ps in the round's session and was put back. 0 nets routed again; the
  detailed router's passes over the whole top ended with 0 violations.

The build was stopped by the end of a session during round 3's final report, and round 3's routing
was run again from its first database (``ECO_START=route``, 8 threads).

Sign-off of t26
---------------

One ``make signoff THREADS=7`` run on commit 8a330db: ``SIGNOFF PASS psp_slice``, 29 passed (r11d,
with the lock and the record compared). The top's run was stopped after ``lvs``, once slack had
failed, to start the fourth round; every check that had ended before then passed::

   FAIL  slack        41 of 42 items passed, 639 s
           fail setup/func/SS: -0.001107 ns (at least 0), scan_in[28] to u_slice3/scan_in[4]; 1 of 9243 endpoints miss, by 0.001107 ns in all
   PASS  electrical   13 of 13 items passed, 639 s
   PASS  lvs          7 of 7 items passed, 1108 s

Cause
-----

A probe on t26's routed database and the flow's parasitics, with sign-off's constraints and
libraries at SS and FF (not part of the build), read the worst path of each class:

.. list-table::
   :header-rows: 1

   * - Paths
     - Worst setup at SS (ps)
     - Worst hold at FF (ps)
   * - input port to slice pin
     - -1.1 (``scan_in[28]`` into ``u_slice3``; next ``in3_valid`` +18.6)
     - +10.6
   * - slice pin to output port
     - +3.1 (``u_slice1`` to ``scan_out[10]``; next ``scan_out[18]`` +19.4)
     - +70.8
   * - slice pin to top register
     - +40.4
     - +65.0
   * - top register to slice pin
     - +108.4
     - +61.5

The lead's two sides each had one path within a few picoseconds, and the sum was 2.0 ps: with one
more lead buffer swapped the probe read +1.4 ps in and +0.6 ps out, with two +3.9 and -1.9 ps. The
input path itself is slow: the flow's buffer on ``scan_in[28]`` (``input2466``) stands beside the
slice's pin at (135.4, 665.8) um, 135 um from the port at the west edge, so the port's own drive
takes the whole wire (28.7 fF, 84.8 ps of slew, 82.4 ps) and the buffer then takes 43.7 ps on that
slew. All 32 scan inputs' buffers stand so, about 135 um from their ports; the other 31 had 41.6
ps of setup and more at SS.

t27: the fourth round
---------------------

``flow/scripts/eco.tcl`` takes ``ECO_INPUT_REPEATER_UM``: an input port whose net reaches a load
farther than that from the port, and whose worst path at the slow corner has less setup slack than
``ECO_INPUT_REPEATER_SLACK_PS``, gets a buffer at the port (``ECO_PORT_BUFFER``, ``BUFx4``) that
drives the net's loads. Only the short ones get one, since each takes its port's paths earlier at
the fast corner too, where the scan inputs' hold into the top's own chains is 20.7 ps at worst.
``make top-eco`` runs it as a fourth round (100 um, 10 ps), with no repair, swap or other repeater.
Run from round 4 on t26's three rounds (``ECO_START=round4``, 8 threads, commit 3fee25d)::

   [INFO FLW-0929] Input port scan_in[28]: a load 138.7 um away, setup -0.4 ps at the slow corner; a repeater at the port.
   [INFO FLW-0988] 1 repeaters at the 32 input ports farther than 100 um from a load.
   [INFO FLW-0940] 2 nets rerouted after the ECO.

The 2 nets were routed again; the detailed router's passes over the whole top found 79
violations at first and ended with 0.

The repeater gained less than the port net's delay had promised. At sign-off the port takes 7.3 ps
and the repeater (``eco4_input_repeater_scan_in_28_8269``, ``BUFx4``) 43.3 ps into the 17.3 fF
wire, but ``input2466`` still reads 73.1 ps, since its stage carries the long wire's own resistance
(t26: 82.4 ps on the port's net and 43.7 ps in ``input2466``). The path went from -1.1 to +1.2 ps:
the 135 um wire itself, not the port's drive, sets most of its delay. A repeater midway on it was
not tried.

The round's first run stopped in its session: the new step's loop variable ``path`` took the place
of the wire path that the crossing step reads later (commit 3fee25d mends it). A sign-off run
started beside that first run waited for its end by the process's name, and on its failure began
the top's ECO again from round 1, which was stopped; round 1's results were lost with it, and rounds
2 to 4 stand as built. The slice's ECO reads ``eco.tcl`` too, and does not set the new step, so its
stage key was renewed without a run (a clean build runs it).

Sign-off of t27
---------------

One ``make signoff THREADS=7`` run on commit 3fee25d's build (every flow stage found up to date,
the slice's sign-off beside the top's fourth round): ``SIGNOFF PASS psp_slice`` (29 passed, 27.9
minutes) and ``SIGNOFF PASS psp_top`` (30 passed, 80.4 minutes)::

   PASS  slack        42 of 42 items passed, 602 s
   setup/func/SS  0.001232 ns, scan_in[28] to u_slice3/scan_in[4]
   output_setup/func/SS  0.003077 ns, u_slice1/scan_out[2] to scan_out[10]
   hold/func/FF   0.010227 ns, u_key_manager/version_mask[5]_reg/QN to cfg_version_mask[9]_reg/SI
   SIGNOFF PASS psp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Setup +1.2 ps at SS, hold +10.2 ps at FF (+28.3 ps at SS, +17.7 ps at TT). Electrical: no pin over,
worst 0.294 ns at an APB output repeater (t25 0.282 ns). IR 1.79% (VDD) and 1.11% (VSS), port skew
15.2 ps at SS on core_clk (t25 18.8 ps), clock slew 45.7 ps, power 413.3 mW, cell area 3,854.5 um2,
wire length 491,974 um, DRC (564 windows), LVS, levels, equivalence, gate simulation, coverage and
mutants (29 of 30 and 19 of 20; survivors ``psp_key_cache.sv`` line 286 in the whole draw and line
436 in the control draw, the slice's listed survivors) pass. The record compared the figures with
``runs/signoff.csv``, whose top rows were then t25's, and passed within its bounds. A whole run with
``--record`` on t27 (``signoff run signoff/psp_top.toml --record -j 14``, commit 3909e17, 42.6
minutes) then ended ``SIGNOFF PASS psp_top`` with 29 checks passed (the record not compared) and the
same figures, and wrote the top's rows of ``runs/signoff.csv``.

Own checks on t27 (the same run's ``make own-checks``):

.. list-table::
   :header-rows: 1

   * - Check
     - t27 with r11d
     - t25 with r11c (t21 with r10q)
   * - flat insertion, SS
     - 443.4 to 669.1 ps, skew 157.3 ps
     - 426.2 to 698.1 ps, 205.4 ps (433.5 to 656.2 ps, 155.4 ps)
   * - flat insertion, FF
     - 315.0 to 470.5 ps, skew 107.1 ps
     - 305.6 to 491.5 ps, 138.8 ps (309.1 to 456.3 ps, 100.8 ps)
   * - flat setup, SS
     - -46.3 ps (``u_slice1``'s scan chain to ``scan_out[10]``)
     - -49.7 ps (-2.8 ps)
   * - flat hold, SS / FF
     - +19.1 / +2.0 ps (``in0_data[440]`` into ``u_slice0``)
     - +18.5 / -1.2 ps (+0.3 / +3.7 ps)
   * - boundary slew over 320 ps
     - 1 at SS (331.0 ps) and 1 at FF (321.9 ps), ``u_slice3/hold23549/A``
     - 4 at SS (328.6 ps), none at FF (7 at SS, 390.4 ps)
   * - top trunk segments below M6
     - 121 (102.2 um on 66 nets)
     - 135 (110.7 um)
   * - slice trunk segments below M5
     - 246 (189.3 um on 143 nets, r11d)
     - 233 (175.2 um, r11c)
   * - SLVT share
     - 18.06% (top), 13.75% (slice)
     - 18.07%, 13.76%
   * - ``ir-top`` / ``ir-top-points``
     - 0.476 / 0.669%; 1.705 / 2.145%
     - the same
   * - scan shift, four-state reset
     - pass
     - pass

The flat tree is the nearest to t21's since the key cache's mend, and still 12.9 ps later and 1.9
ps wider at SS, and 6.3 ps wider at FF: each slice spreads over 106 ps at SS (r10q 98 ps). The
flat setup miss is the budget's: the flat run counts ``scan_out[10]``'s budget from a register of
``u_slice2`` and the launch is one of ``u_slice1``'s late registers, with two hold buffers on the
slice's scan output path.

.. image:: psp_top_route_t27_clock.png

*t27's clock wiring, north up, from* ``scripts/layout_image.tcl`` *with CLOCK=1, the lead chain
(UNITS=clock_lead_register) and the input repeater highlighted.*

Hand-off and CI
---------------

``make handoff`` on t27 with r11d (commit 3fee25d's build): every view of both levels written and
read back (26 files with checksums), both pin orders byte for byte those in ``doc/pins``.
``.ci/run`` passed on commit 3fee25d in a clean clone with an empty HOME in 789 s.

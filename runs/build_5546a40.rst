Build at 5546a40
================

``make -j2 -k signoff`` ran from an empty build folder in a fresh clone at
5546a40 (/var/cache/lmp_final6), with no commit reaching the clone while it
ran. 5546a40 adds to 0cb6db9 the ECO stage's reading order (run record
"ECO rounds at the top", section The reference register of the port
budgets). The build started at 22:49 and the top's sign-off ended at 02:02
the next day. lmp_mig signed off; the top failed on the RTL comparison and
on clock slew at three registers, and passed every other check, setup and
hold among them.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage (runs.csv row at 5546a40)
     - SS setup (ns)
     - Hold (ns)
     - Other
   * - lmp_mig after routing (lmp_mig_route)
     - +0.012
     - +0.015 (FF)
     - no overflow, 0 router markers
   * - lmp_mig final (lmp_mig_final)
     - +0.036
     - +0.008 (FF)
     - no ECO repair needed
   * - lmp_port tree (lmp_port_cts)
     - -0.027
     - +0.014 (FF)
     - placement parasitics; 6 port registers more than 55.6 ps from the
       mean
   * - lmp_port clock step
     -
     -
     - 45 of 1,260 port registers more than 45 ps from the mean; 3 clock
       buffers moved
   * - lmp_port global and detailed route (lmp_port_route)
     - -0.033, TNS -2.831
     - +0.004 (FF)
     - no overflow, 0 router markers
   * - lmp_port first ECO round (lmp_port_7_eco1)
     - -0.005
     - +0.001 (FF)
     - from -0.019 ns and 33 slew, load and fanout violations; partition
       clock pin 243.1 ps for a target of 215.4 ps, moved to an earlier
       feed (212.0 ps after the round); 175 nets rerouted
   * - lmp_port second ECO round (lmp_port_7_eco2)
     - -0.002
     - +0.001 (FF)
     - u_qctx/net16949 held dont_touch after RSZ-0074; 9 nets rerouted
   * - lmp_port third ECO round (lmp_port_final)
     - +0.001
     - +0.001 (FF)
     - 4 nets rerouted

Sign-off
--------

- lmp_mig (build/mig_signoff): SIGNOFF PASS, 27 passed, the record among
  them; setup +0.035 ns, hold +0.010 ns, 15.28 mW, the figures of Release
  1.0. Also SIGNOFF PASS with --release (build/mig_release).
- lmp_port (build/port_signoff): SIGNOFF FAIL, 27 passed; failed rtl and
  clocks.

  - setup +0.0012 ns and hold +0.0012 ns in every mode and corner (the
    stage's own final report read +0.001 and +0.001);
  - port skew 44.9 ps at SS (u_qctx/u_db_skid/spare_data[8]), limit 55.6;
  - clock slew 63.3 ps at TT at u_cq_path/east_data[87], [88] and [91],
    limit 60 (failed);
  - rtl: 1 of 9,766 registers' next states differ from the RTL,
    u_pwr_ctrl.u_clock_gate.u_icg (failed);
  - IR drop 1.15% VDD, 1.50% VSS, 1.45% VDDM; power 55.15 mW;
  - routing, LVS, DRC, electrical limits, equiv, bench, coverage, mutants,
    gatesim, crossings and the record passed.

- The project's checks on the final netlists: flat timing met in all nine
  mode and corner sets (setup +0.001 ns; hold +0.001 ns at FF; hold into
  the partition +0.046 ns at SS and +0.018 ns at FF, from
  peer_rx_data[80] and [87]); make check-targets passed (utilization
  54.0%, port skew across levels 44.9 ps, IR drop per rail 1.15%, 1.85%,
  1.84%, M7 reservation 37.0%).
- The run with --record (build/port_record) was stopped after the sign-off
  had failed.

The two failures
----------------

RTL comparison. The tree stage sizes the partition's clock gate
u_pwr_ctrl/u_clock_gate/u_icg from the RTL's ICGx1_ASAP7_75t_R to
ICGx4_ASAP7_75t_L (9c3bd23). The sign-off configuration holds the test
enable of every ICGx1_ASAP7_75t_R at 0 for the comparison (an [[inserted]]
entry for the clock gates that synthesis adds), and named no other gate.
So the RTL's gate was compared with SE at 0 and the layout's with SE free.
With "ICGx4_ASAP7_75t_L/SE" = 0 added to the entry, ``signoff run
signoff/lmp_port.toml --only rtl`` on this build passed (build/port_rtl;
42 of 31,251 compare points rest on the random cycles, as in Release 1.0).

Clock slew. In the clock step, clkbuf_port_far_0 (3 registers at y 156 um,
in the strip north of the partition) was tried in the middle between its
feed and its registers. That point lies over the partition, so the
legaliser put the buffer on the partition's east edge at (252.9, 98.3),
about 60 um from its registers. The try read 68.3 ps of slew at SS on
global-route parasitics and stood, since the step's limit was 75 ps at
SS. Extracted, the three clock pins read 66.9 ps at SS and 63.3 ps at TT.
A slew that a long wire sets is nearly the same at both corners, so a
limit at SS above the limit at TT let it through.

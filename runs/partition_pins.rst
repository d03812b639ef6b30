Partition pins and abstract
===========================

Every router marker of the top's routed database stood at the partition's west edge
(runs/lmp_port_route.rst). The partition's abstract came from ``write_abstract_lef
-bloat_occupied_layers``, which obstructs M1 to M6 whole, pins included. Each top wire that
reached a pin on M4 or M6 therefore touched the obstruction, and the router reported a short and
an end-of-line marker for it.

Pin corridors
-------------

flow/pin_access.py now rewrites the abstract after the views are written. Around each signal
pin it opens a corridor on the pin's own layer, from the block edge to 0.20 um beyond the pin's
inner end and 0.10 um beside each side. Inside the corridor it puts back what the partition
draws there: the pin net's own wires and vias as more shapes of the pin, and any other shape as
obstruction. Layers M7 to M9 keep the partition's own shapes with the reserved stripes open, as
before. On the partition of the last build (build/lmp_mig/final.odb) it opened 791 corridors
(187 on M3, 205 on M4, 195 on M5, 204 on M6), added 1,110 own-net shapes to the pins and kept
220 other shapes in the corridors. Of the 791 pins, 8 have a partition wire on the adjacent track
beside them, at the spacing that the partition's router already met there.

A trial of the top (build/trial_edge, flow of commit 5c16713 with this abstract, eight threads,
placement to detailed routing) gave:

.. code-block:: text

   report: lmp_port cts SS setup -0.068 ns, tns -0.575 ns, hold 0.017 ns
   report: lmp_port route SS setup -0.160 ns, tns -2.030 ns, hold 0.004 ns
   report: lmp_port route 0 congested edges, 206 router violations

The markers after each pass were 1,812, 946, 228, 210 and 206 from the fifth pass on. All 206
are on M6 at x 134.35 to 134.44 um, 103 metal spacing and 100 shorts with ``u_mig`` and 3
end-of-line keep-out markers. Net ``mctx_rsp_data[18]`` shows the cause:

.. code-block:: text

   M6  133.484 89.216 134.432 89.248    top wire on the top's M6 track
   M7  134.400 89.216 134.432 89.328    jog up to the pin, inside the partition
   pin               89.296 to 89.328   partition pin, 16 nm off the top's tracks

The partition is placed at y = 49.680 um, which is a multiple of the M4 pitch (0.048 um) but
not of the M6 pitch (0.064 um). Its own M6 tracks, and its M6 pins on them, stand 16 nm off the
top's. The router reaches each M6 pin with a jog inside the partition's edge, where the jog comes
within the spacing of the corridor's side. M4 pins are on the top's tracks and gave no marker.

Fix
---

The partition's floorplan lays its M3 to M7 tracks on the top's grid, shifting each layer's
offset by the partition's place, and the pin placement uses the shifted offsets. A floorplan and
pin placement of the partition with the change (build/trial_mig) put all 791 pins on the top's
tracks (205 on M4, 204 on M6, 195 on M5, 187 on M3), checked by the pins' centres against the
top's track grid.

.. list-table::
   :header-rows: 1

   * - Run
     - Abstract
     - Markers after detailed routing
     - Where
   * - lmp_port_route, 2fa54e9
     - bloated, pins covered
     - 882 (821 after the ECO)
     - all at the partition's west edge, M5 to M7
   * - lmp_port_route_pin_corridors, 5c16713 and this abstract
     - corridors to each pin
     - 206
     - all on M6 at the west edge, at pins 16 nm off the top's tracks
   * - lmp_port_route_top_tracks, 7904df0 (stopped after the first pass)
     - corridors, tracks on the top's grid
     - 1,383 after the first pass (1,812 in the run before)
     - 7 touch the partition (183 before), 1 at the west edge (383 before)

The partition built with its tracks on the top's grid (build/trial_mig, flow of commit 7904df0
on the partition's netlist of the last build, six threads) routed with no marker, and met timing
after its finishing stage:

.. code-block:: text

   report: lmp_mig route 0 congested edges, 0 router violations
   report: lmp_mig final SS setup 0.040 ns, tns 0.000 ns, hold 0.025 ns
   report: lmp_mig final FF setup 0.235 ns, tns 0.000 ns, hold 0.010 ns

Its abstract opened the same 791 corridors and kept 182 other shapes in them. Seven pins have a
partition wire on the next track beside them, at the spacing that the partition's router met.
A second top trial on that abstract (build/trial_edge2, ten threads, same netlist) gave at global
route setup -0.050 ns at SS and hold -0.009 ns at FF. After the first detailed-routing pass the
markers that name ``u_mig`` fell from 183 to 7, none of them a short on M6, and the partition's
west edge held 1 marker against 383. The run was stopped there, so its final count, LVS and DRC
have not been seen. The top's routing, LVS and DRC stay open until both levels are built again.

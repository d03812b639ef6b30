Integration notes
=================

lmp_port is one live-migration fabric port of the NVMe-over-Fabrics disaggregation controller.
The chip holds eight of them, each serving one 200 Gb/s host fabric link. Submission capsules
from the fabric engine enter on the west edge and leave toward the storage back end on the east
edge, and completions take the opposite way. The peer stream to another port and the register
ring leave on the north edge. The block runs at 900 MHz at the slow corner (SS, 0.63 V, 100 C)
in ASAP7. Its migration engine and four shadow SRAMs form the hardened partition lmp_mig
(instance ``u_mig``) on the switched rail VDDM, and the rest of the block, with ten SRAMs, is
always on. What you see at the pins and registers is defined in the Port interface.

The block and its partition lmp_mig are laid out and signed off in the final build of b08c384
(runs/final_build_b08c384.rst), with the RTL that holds the CQ room check on capsules (Port
interface, section Completion entry) and leaves the partition outputs mctx_req_wdata[191:138]
unconnected. In that build setup is met by 5 ps and hold by 4 ps at the block's worst corners
(build/port_signoff). The sign-off verdicts and the release runs are listed in the README.
Sections whose figures still come from Release 1.1's final build (runs/final_build_fc9b071.rst)
or from the ECO on it say so, and each figure below names its run. Figures that rest on an SRAM
view are estimates, because the kit's SRAM views are typical only.

Outline
-------

North is up. Coordinates are in micrometres from the block's south-west corner, which is its
origin. The outline was fixed at RTL freeze (runs/outline.rst).

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Source
   * - Die
     - 259.200 x 162.000 um (1.6:1), 41,990 um2
     - runs/outline.rst, build/port_signoff
   * - Core
     - 254.880 x 157.680 um, inset 2.16 um from each die edge
     - runs/outline.rst
   * - Origin and orientation
     - south-west corner at (0, 0), north up, unmirrored (R0)
     - floorplan settings of the flow
   * - Partition lmp_mig (``u_mig``)
     - 116.208 x 103.680 um, south-west corner at (134.352, 49.680), R0
     - runs/outline.rst
   * - Always-on strips
     - 6.48 um wide, between the partition and the north and east core edges
     - runs/outline.rst

The partition takes the north-east corner. The strips beside it hold the clamps of its outputs
and the buffers of the peer port. The capsule buses run west to east south of the partition.
The Live-migration port specification, section Floorplan and clocking, gives the rules by which
the flow places the SRAMs and pins. Its coordinates are those of an earlier, larger outline, and
the rules carry them over to this one.

Placing the block
-----------------

Place each instance north up and unmirrored (R0). The M7 stripes, the bump sites and the VDDM
region are fixed in the block's coordinates, and the block has been built and analysed only in
that orientation. A mirrored or rotated instance would move them off the positions that the IR
analysis used.

Each signal pin lies on a routing track of its layer, with the kit's track offsets counted from
the block's origin. The west and east pins are on M4 and M6, and the north and south pins on M3
and M5. Place each instance so that its pins fall on your tracks. If your tracks keep the kit's
offsets from the chip's origin, the kit's pitches (M3 0.036 um, M4 and M5 0.048 um, M6 0.064 um)
need an x origin that is a multiple of 0.144 um and a y origin that is a multiple of 0.192 um.
The partition inside the block was placed on a y that is a multiple of the M4 pitch but not of the
M6 pitch, and its M6 pins came out 16 nm off the block's tracks, where the router left 206 markers
(runs/partition_pins.rst).

Place each instance so that your bump grid passes through (25, 25) in the block's coordinates
(see Bumps). The stripes run north to south over the whole block height. Instances stacked in a
column line their stripes up when their x origins differ by a multiple of 48 um.

Bumps
-----

The flow assumes bumps at a 50 um pitch with the first site 25 um from the block's origin in x and
y. On this die that gives five columns (x = 25 to 225 um) and three rows (y = 25, 75 and 125 um),
15 sites. Sites alternate between power and VSS in a checkerboard, and a site whose column and row
numbers add up to an even number is a power site. A power site whose whole 16 um pad lies over the
partition carries VDDM; any other power site carries VDD, those south of the partition too, where
the block's M9 straps in the partition's columns carry VDD. The switched rail's bumps therefore lie
only over its region: 6 VDD, 2 VDDM and 7 VSS. Each pad covers two or three 2 um M9 straps of its
net.

The table gives each site, and the M9 straps under its pad at which sign-off feeds the rail, as
written by the bump map step of the flow (signoff/lmp_port.sources.toml, ``make bump-sources``).
Site Bj_i stands in row j and column i.

.. list-table::
   :header-rows: 1

   * - Site
     - x (um)
     - y (um)
     - Net
     - Rule
     - Straps fed (x, um)
   * - B0_0
     - 25
     - 25
     - VDD
     - power site
     - 22.160, 28.160
   * - B0_1
     - 75
     - 25
     - VSS
     - ground site
     - 67.160, 73.160, 79.160
   * - B0_2
     - 125
     - 25
     - VDD
     - power site
     - 118.160, 124.160, 130.160
   * - B0_3
     - 175
     - 25
     - VSS
     - ground site
     - 169.160, 175.160, 181.160
   * - B0_4
     - 225
     - 25
     - VDD
     - power site south of the partition
     - 220.160, 226.160, 232.160
   * - B1_0
     - 25
     - 75
     - VSS
     - ground site
     - 19.160, 25.160, 31.160
   * - B1_1
     - 75
     - 75
     - VDD
     - power site
     - 70.160, 76.160, 82.160
   * - B1_2
     - 125
     - 75
     - VSS
     - ground site
     - 121.160, 127.160
   * - B1_3
     - 175
     - 75
     - VDDM
     - power site over the partition
     - 172.160, 178.160
   * - B1_4
     - 225
     - 75
     - VSS
     - ground site
     - 217.160, 223.160, 229.160
   * - B2_0
     - 25
     - 125
     - VDD
     - power site
     - 22.160, 28.160
   * - B2_1
     - 75
     - 125
     - VSS
     - ground site
     - 67.160, 73.160, 79.160
   * - B2_2
     - 125
     - 125
     - VDD
     - power site
     - 118.160, 124.160, 130.160
   * - B2_3
     - 175
     - 125
     - VSS
     - ground site
     - 169.160, 175.160, 181.160
   * - B2_4
     - 225
     - 125
     - VDDM
     - power site over the partition
     - 220.160, 226.160, 232.160

That is 5 VDD, 2 VDDM and 8 VSS sites. The assignment is under rework, because the top's static
drop misses its share of the IR limit (see Supplies). All five VDD sites stand at x = 125 um or
less, so the always-on area south and east of the partition draws its VDD along M8 and M9 from the
west. The record of that run proposes to stop the partition's VDDM straps at its south edge, to
give the sites south of it to VDD, and to share the sites out by current (runs/lmp_port_ir.rst).
None of that has been made or run yet. Treat the table as provisional.

Routing over the block
----------------------

One third of the M7 tracks over the block is reserved for the chip's port-to-port fabric. The
reservation is a vertical stripe 16 um wide in each 48 um, counted from x = 0 in the block's
coordinates, over the full block height. That gives six stripes:

.. list-table::
   :header-rows: 1

   * - Stripe
     - x (um)
   * - 1
     - 0 to 16
   * - 2
     - 48 to 64
   * - 3
     - 96 to 112
   * - 4
     - 144 to 160
   * - 5
     - 192 to 208
   * - 6
     - 240 to 256

The last three cross the partition, which keeps them clear in its layout as well. Both levels
block the stripes for signal and power wires, and the LEF leaves them open. On the final layouts
37.0% of the block's M7 tracks lie under the stripes and no M7 wire of either level is in them
(``make check-targets``, build/targets/eco).

Outside the stripes M7 carries the block's long buses and its M7 power straps, which the LEF
obstructs shape by shape. Keep your M7 wiring inside the stripes. M8 and M9 carry the block's
power mesh (2.0 um straps, VDD or VDDM and VSS in turn on a 3 um step on each), and the M9 straps
are the block's supply pins.
Route no signal on M8 or M9 over the block. Your bumps connect to those M9 straps. Below M7 the LEF
obstructs the whole block apart from the pin corridors described under Hand-off views.

Supplies
--------

The block has three supply pins, all on M9. VDD feeds the always-on logic and VDDM the partition,
and VSS is shared by both and joined in metal across the partition. The power intent gives both
rails 0.7 V and needs no level shifter. It holds no power switch, because the board switches
VDDM. Each output of the partition is clamped to 0 by an AND gate in the always-on rows under an
enable from the power control, which lets VDDM be off while VDD is on.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Power of both levels at the sustained workload
     - 55.43 mW
     - whole sign-off run, final build of b08c384, build/port_signoff
   * - Power of the partition
     - 15.28 mW, of which SRAMs 13.0 mW
     - sign-off of lmp_mig, build/mig_signoff
   * - Current at the workload's power
     - 57 mA on VDD, 21 mA on VDDM, 78 mA on VSS
     - runs/lmp_port_ir.rst
   * - Static IR drop, top (share 1.8%)
     - 1.16% on VDD, 1.47% on VSS, 1.45% on VDDM
     - final build of b08c384, build/port_signoff (grid of runs/lmp_port_ir_grid.rst)
   * - Static IR drop, partition (share 0.6%)
     - 0.39% on VDDM, 0.35% on VSS
     - final build of b08c384, build/mig_signoff
   * - Static IR drop, both levels per rail (2.4%)
     - 1.15% on VDD, 1.80% on VSS, 1.84% on VDDM
     - ``make check-targets`` on the final build

The specification's limit is 3% on each rail at 1.25 times the power of a live migration under
full traffic, which is 2.4% at the workload's power. The drops of the two levels add, so the limit
is shared as 1.8% for the top and 0.6% for the partition. The two levels take the whole limit
between them. The analysis feeds each rail at the straps under the bump pads, and the drop in
your bumps and package is not part of these figures.

VDDM sequence
~~~~~~~~~~~~~

The block asks for VDDM on mig_pwr_en and learns that the rail is up from mig_pwr_good, which it
synchronises in two stages. Software drives the sequence through PWR_CTRL bit 0 (Port interface,
section Power, and Live-migration port specification, section Power control).

At power-up, PWR_CTRL bit 0 at 1 raises mig_pwr_en. The board raises VDDM and then mig_pwr_good.
The block then clocks the partition with its reset held for 32 cycles, waits 8 more cycles, and
releases the clamps. If mig_pwr_good does not rise within PWR_TIMEOUT (reset value 0x0100,
262,144 cycles or 291 us), the block drops its request, returns to OFF and sets PWR_STATUS bit 6.

At power-down, PWR_CTRL bit 0 at 0 waits while a migration exchange is in progress, at most for
PWR_TIMEOUT, after which it goes ahead with PWR_STATUS bit 7 set. The block then aborts an open
migration, clamps the partition, holds it in reset, stops its clock after four cycles and drops
mig_pwr_en one cycle later. The board may then lower mig_pwr_good and switch VDDM off.

A fall of mig_pwr_good without a request is a rail loss. The block clamps the partition about
three clk edges after the pin falls, sets PWR_STATUS bit 5, and powers up again only after
PWR_CTRL bit 0 has been written 0.

The board must hold VDDM in regulation for at least three clk cycles (3.4 ns) after it lowers
mig_pwr_good, because the fall reaches the clamps through the synchroniser and the isolation
register three clk edges later. The power-off simulation of the netlist shows unknowns on the
always-on side when the rail collapses two cycles after mig_pwr_good falls, and none at three
(``make check-poweroff POWEROFF_ARGS="+rail_loss +rail_lead=N"``).

While test_mode is 1, mig_pwr_en is 1 and the partition is forced on, unclamped and out of reset.
The board must supply VDDM for scan.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Place
     - Functional period
     - Shift period
     - Register arrival at the slow corner, last measured
   * - clk
     - middle of the south edge, M5
     - 1.111 ns (900 MHz)
     - 10 ns
     - mean 496.6 ps over the top's registers. Ungated registers 484.5 to 596.3 ps, gated
       registers 290.1 to 541.2 ps.
   * - ring_clk
     - north edge, 4 to 16 um from the west corner
     - 4.0 ns (250 MHz), asynchronous to clk
     - 10 ns
     - 246.4 to 290.3 ps, mean 270.4 ps

The arrivals in the table come from the second clock tree of the top (flow of commit f22bf89,
runs/lmp_port_clock_tree.rst), on placement parasitics. On the extracted database of the final
build of b08c384 the mean arrival of the clk registers is 441.1 ps at SS in func_on (sign-off
figure clock_arrival_clk_func_on_SS_ns, build/port_signoff). The last ECO round of that build
found the partition's clock pin at 258.1 ps for a target of 243.7 ps and moved its feed for a
predicted 245.7 ps (flow/eco_lmp_port.tcl's report, whose mean of 472.0 ps counts the stage's own
set of registers), and the partition's registers sit a mean 218.3 ps behind that pin. In the
second tree, on placement parasitics, the pin was reached at 294.0 ps, 16.1 ps behind its target
of 277.9 ps. The clock check of the final build's sign-off passes. The Liberty views carry the
block's insertion delay in their clock-tree arcs
(runs/partition_clock_model.rst), and your timer should take it from there.

The port budgets count from the mean clock arrival at the block's registers, not from the clk
pin (Timing constraints, section Port budgets). Your clock must therefore bring each block's
registers to the same mean arrival as the registers on the other side of each interface, with
the block's insertion delay counted as part of your tree. The block's tree meets the same rule
for its partition (Timing constraints, section Partition budgets). The block is timed with 30 ps
of setup and 8 ps of hold uncertainty on both clocks in all three modes (Timing constraints,
section Clocks), and its constraints hold no other allowance for your clock. Inside the block,
sign-off allows the registers on port paths 55.6 ps from the mean arrival. In the final build they
stand within 46.6 ps at SS (u_cord/output_qid[3], early; sign-off clocks, build/port_signoff), and
within 46.7 ps (u_cord/output_qid[3], func_off SS) across both levels, 46.3 ps in func_on SS with
the partition's 402 port registers counted (``make check-targets``).

ring_clk and clk are asynchronous. The ring node is the only place where they meet, through a
toggle handshake with two-stage synchronisers, and its crossings are bounded to one clk period.

Pins and port budgets
---------------------

The signal pins are spread along the four edges by interface (Live-migration port specification,
section Floorplan and clocking).

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
     - Order, south to north or west to east
   * - west
     - 548
     - M4, M6
     - fab_sq, fab_rej, fab_cq beside the park buffer, fab_db at the north
   * - east
     - 397
     - M4, M6
     - be_sq, then be_cq, all south of the partition
   * - north
     - 298
     - M5, M3
     - ring pins 4 to 16 um from the west corner, then peer_tx and peer_rx over the partition
   * - south
     - 22
     - M5, M3
     - clk at the middle, then rst_n, scan_en, test_mode, scan_in and scan_out, then mig_pwr_en
       and mig_pwr_good

Each budget is the delay outside the port, counted from the mean clock arrival at the block's
registers. The budgets are the specification's limits, and the block is timed against them
(Timing constraints, section Port budgets). The minimum delays are 0.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Ports
     - Clock
     - Input
     - Output
   * - Fabric engine
     - west
     - fab_sq_*, fab_cq_*, fab_db_*, fab_rej_*
     - clk
     - 450 ps
     - 500 ps
   * - Back end
     - east
     - be_sq_*, be_cq_*
     - clk
     - 560 ps
     - 550 ps
   * - Peer port
     - north
     - peer_tx_*, peer_rx_*
     - clk
     - 500 ps
     - 500 ps
   * - Register ring
     - north
     - ring_in_data, ring_in_frame, ring_out_data, ring_out_frame
     - ring_clk
     - 1,600 ps
     - 1,600 ps
   * - Ring reset
     - north
     - ring_rst_n
     - ring_clk
     - 500 ps
     - 
   * - Reset and rail control
     - south
     - rst_n, mig_pwr_good, mig_pwr_en
     - clk
     - 500 ps
     - 500 ps
   * - Scan, chains 0 to 5 and 7
     - south
     - scan_in, scan_out
     - clk
     - 500 ps
     - 500 ps
   * - Scan, chain 6
     - south
     - scan_in[6], scan_out[6]
     - ring_clk
     - 500 ps
     - 500 ps
   * - Any port in scan shift
     - 
     - 
     - its domain's clock at 10 ns
     - 4,000 ps
     - 4,000 ps

Inputs are timed with a BUFx2_ASAP7_75t_R driver and outputs with a 5 fF load. The outputs of
fab_* and be_* come straight from registers, and those of peer_* from registers through their
clamps (Live-migration port specification, section Timing budgets). test_mode and scan_en have no
budget, because each mode holds them constant. rst_n, ring_rst_n and mig_pwr_good are asynchronous
and enter synchronisers.

Resets and test
---------------

rst_n resets the clk domain and ring_rst_n the ring domain. Both are active low and asynchronous
at the pins, and each is synchronised into both domains in three stages. The flip-flops reset
synchronously. Keep both clocks running while either reset is low.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Leaves as they were
   * - rst_n
     - 32 clk cycles (35.6 ns)
     - every clk-domain register, queue states (all FREE), power control (rail off, partition
       clamped and in reset) and both halves of the ring handshake
     - the ring pass-through and the SRAM contents
   * - ring_rst_n
     - 8 ring_clk cycles (32 ns)
     - the ring side of the node and both halves of the ring handshake
     - every clk-domain register and all traffic

The partition's reset comes from the power control at every power-up and has no pin. From at most
four clk cycles after rst_n falls until the synchronisers' latency after it rises, all ready and
valid outputs are 0. A transfer in those first four cycles is lost with the rest of the
clk-domain state. The first cycle in which a ready output is 1 again may carry a transfer.

The reset testbench on the RTL of commit 5dabcc8 (``make check-resets-rtl``, runs/own_checks.rst)
fails two cases on one fault. While the partition is out of reset but still clamped, it takes the
beats that the peer holds valid on peer_rx, although peer_rx_ready is 0 at the pin. A message that
the peer offers across a power-up of the partition then arrives misaligned and is dropped. The
fault stays open until the RTL changes.

test_mode is a static pin, 1 in scan and BIST test. It forces the partition powered, unclamped,
clocked and out of reset, and makes the clock gates pass the clock in shift. scan_en is timed on
clk. During shift, hold rst_n, ring_rst_n and mig_pwr_good at 1, as the shift constraints assume.
Shift runs at 100 MHz on both clocks.

.. list-table::
   :header-rows: 1

   * - Chain
     - Ports
     - Clock
     - Scan flip-flops
   * - 0 to 4
     - scan_in[0] to [4], scan_out[0] to [4]
     - clk
     - 1,630 each
   * - 5
     - scan_in[5], scan_out[5]
     - clk
     - 1,628
   * - 6
     - scan_in[6], scan_out[6]
     - ring_clk
     - 72
   * - 7
     - scan_in[7], scan_out[7]
     - clk, through the partition's clock gate
     - 1,740, the whole partition

The lengths come from the scan shift simulation of the final netlists of the build of b08c384
(``make check-scan``, build/scan_sim, runs/final_build_b08c384.rst), 11,590 flip-flops in all.
In that simulation each scan_out follows its scan_in by exactly the chain's length in shift
cycles. No chain crosses a power or clock domain, and the chains have no lockup latches. The chains are stitched after
placement and exist only in the netlist. The RTL drives scan_out at 0.

The memory BIST of each level starts from MBIST_CTRL on the register ring and takes 20,482 cycles
at the top and 10,242 in the partition (Live-migration port specification, section Test). It
overwrites the SRAMs. Run it with no traffic and before queues are created.

Fabric engine and register ring
-------------------------------

Capsules are rejected for a queue in any state but ACTIVE, and doorbells for a queue that is
FREE, PENDING or RELEASING. A reject comes back on fab_rej and has no effect on any queue. The
fabric engine must reissue it as follows (Port interface, section Doorbell and reject, and Design
review, finding S5):

- A rejected capsule is sent again whole, to the port that now owns the queue.
- For a rejected doorbell, the engine sends the newest value that it holds for that queue and
  pointer, in order with its other doorbells. It must not send the returned word, because a stale
  pointer sent again would move the pointer backward.

Completions are never rejected. Capsule rejects keep their order and doorbell rejects keep
theirs, and the order between the two kinds is free.

The register ring is a daisy chain on ring_clk. Connect ring_out_data and ring_out_frame of each
node to ring_in_data and ring_in_frame of the next. Each node registers every word and drives it
on one ring_clk cycle later. A frame is two 16-bit words, and word 0 holds a 4-bit hop count. A
node that sees a non-zero count decrements it and passes the frame on, and the node that sees 0
serves it. The controller therefore reaches the k-th node after it, counting from 0, with hop
count k. Frames come back marked done or not taken, and software sends a frame again when it
comes back not taken.

The ring needs the following of the chip and its software:

- After power-up, keep the ring idle for one ring_clk cycle before the first frame, because the
  node's word position register has no reset.
- A node passes frames on during either reset and marks frames addressed to it not taken. A frame
  that reaches the node less than four ring_clk cycles (16 ns) after either reset falls can be
  marked done and then lost. Software writes its registers again after any reset.
- The ring node is always on. A port whose partition is off still passes and serves frames.

Hand-off views
--------------

``make handoff`` writes the hand-off views of the block to build/handoff from the final
databases of both levels, and checks them in build/handoff_checks. ``make signoff`` runs it
after the top's sign-off. Every view is written before the checks run, and the target fails at
the end if any check failed. build/handoff/manifest.txt lists each file with its size in bytes
and its source.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made by
   * - GDS, with the partition merged
     - lmp_port.gds
     - the top's GDS stream (``make gds-port``), with the partition's final layout merged in.
       The kit ships its SRAMs as abstracts only, so they stay black boxes.
   * - LEF abstract
     - lmp_port.lef
     - the top's views stage (``make views-port``) on the ECO database. It has VDD, VDDM and
       VSS pins on M9. M1 to M6 are obstructed, M7 to M9 only at the block's own shapes, and
       the six reserved M7 stripes are left open.
   * - Liberty at SS, TT and FF
     - lmp_port_SS.lib, lmp_port_TT.lib, lmp_port_FF.lib
     - the top's views stage, one session per corner, on the ECO database's extracted
       parasitics and the func_on constraints without their input drivers
   * - Liberty of the partition
     - lmp_mig_SS.lib, lmp_mig_TT.lib, lmp_mig_FF.lib
     - the partition's views stage (``make views-mig``). The netlist instantiates lmp_mig, so
       you need these to time it.
   * - Netlist
     - lmp_port.v
     - the top's ECO stage, without fill and tap cells
   * - Parasitics at SS, TT and FF
     - lmp_port_SS.spef, lmp_port_TT.spef, lmp_port_FF.spef
     - the top's ECO stage, one extraction for all three corners
   * - Constraints of each mode and corner
     - func_on_SS.sdc to shift_FF.sdc, nine files
     - flow/handoff_sdc.tcl, from the committed SDC of each mode read on the ECO database
   * - Power intent
     - lmp_port.upf
     - the committed power intent

The views come from the final build of b08c384 (runs/final_build_b08c384.rst): make handoff ran
on its ECO database, and the timing check on the hand-off SDCs passed in every mode and corner.
In that netlist the unclamped outputs sit on wires that nothing reads, such as
``mig_req_wdata[150]``, where the ECO's netlist had unconnected names.

After the ECO of the unread request bits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At commit 2a8f4f1, ``make handoff-eco`` writes the same views to build/handoff_eco from the
database of the ECO that removes the unread migration request bits
(runs/eco_unread_request_bits.rst), with the power intent of the patched design. The RTL of
Release 1.2 and its power intent hold that change, and ``make handoff`` on its build loads
``mctx_req_wdata[150]`` in the isolation check's negative too. The ECO's netlist leaves the
partition outputs ``mctx_req_wdata[191:138]`` unconnected, and its power intent lists 329
clamps, none for those 54 outputs. The isolation check accepts an output with no clamp only where it drives nothing,
and it must reject a netlist in which the loads of the clamp on ``mctx_req_valid`` read the
partition's pin directly, and one in which a buffer reads ``mctx_req_wdata[150]``. On the ECO's
database the hand-off passed, with the same figures on both SDCs in every mode and corner
(build/handoff_eco_checks/timing/compare.txt):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Worst setup slack
     - Worst hold slack
     - Unconstrained endpoints
   * - func_on
     - SS
     - 8.338 ps
     - 18.237 ps
     - 0
   * - func_on
     - TT
     - 148.155 ps
     - 13.317 ps
     - 0
   * - func_on
     - FF
     - 222.725 ps
     - 2.135 ps
     - 0
   * - func_off
     - SS
     - 8.338 ps
     - 18.237 ps
     - 159
   * - func_off
     - TT
     - 147.933 ps
     - 13.317 ps
     - 159
   * - func_off
     - FF
     - 222.497 ps
     - 2.135 ps
     - 159
   * - shift
     - SS
     - 905.437 ps
     - 34.537 ps
     - 9,347
   * - shift
     - TT
     - 971.628 ps
     - 20.681 ps
     - 9,347
   * - shift
     - FF
     - 1,009.343 ps
     - 11.245 ps
     - 9,347

These views come from the ECO stage run by hand on the database of Release 1.1's final build.
No release build of that ECO was run, and the final build of b08c384 holds its change.

Parasitics
~~~~~~~~~~

The kit has one set of extraction rules, so the flow extracts the routed top once, and sign-off
does the same and times all three corners on that one extraction. The three SPEF files of the
hand-off are therefore copies of the ECO stage's extraction. The target compares each of them
with sign-off's extraction of its corner (build/port_signoff/parasitics), and they must be equal
apart from the date, the hierarchy divider and the escaping of names. Sign-off writes ``|`` as
its divider, because the flat netlist has instance names that contain ``/``.

Constraints
~~~~~~~~~~~

The committed SDCs count each port budget from the mean clock arrival at the block's registers
(Timing constraints, section Port budgets). They get it from a procedure of the sign-off
installation (``at_mean_arrival`` in /opt/signoff/sdc.tcl), which your timer will not have. On
a built tree the procedure returns ``-clock CLOCK -reference_pin PIN``, where PIN is the clock
pin of the register that lies nearest the mean arrival at the corner being timed. Sign-off times
each mode and corner in a session of its own, so the register changes with the corner. ring_clk
reaches only 72 registers, and the one that comes nearest the mean at all three corners is
still 4.4 ps from it at SS. One file per mode could therefore not match sign-off within 1 ps.

The hand-off has one SDC for each mode and corner instead. flow/handoff_sdc.tcl reads the mode's
committed SDC on the ECO database with the corner's Liberty and the extraction, in the same order
as sign-off, and writes what the timer then holds with ``write_sdc``. Each file stands alone. It
propagates both clocks, names each budget's reference register, and states its units (ps and fF)
with ``set_units``. The registers named by the last run are listed below.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - clk budgets count from
     - ring_clk budgets count from
   * - func_on
     - SS
     - u_cord/fab_cq_data[98]/CLK
     - u_ring/u_link/req_addr[6]/CLK
   * - func_on
     - TT
     - u_tracker/bank_groups[976]/CLK
     - u_ring/u_link/read_data[3]/CLK
   * - func_on
     - FF
     - u_cord/u_window/entry_vector[0][84]/CLK
     - u_ring/u_link/req_wdata[7]/CLK
   * - func_off
     - SS
     - u_sq_remap/u_out/spare_data[37]/CLK
     - u_ring/u_link/req_addr[6]/CLK
   * - func_off
     - TT
     - u_cord/u_park/queue_data[0][69]/CLK
     - u_ring/u_link/read_data[3]/CLK
   * - func_off
     - FF
     - u_cord/u_park/queue_data[1][118]/CLK
     - u_ring/u_link/req_wdata[7]/CLK
   * - shift
     - SS
     - u_mbist/check_memory[1]/CLK
     - u_ring/u_link/read_data[3]/CLK
   * - shift
     - TT
     - u_qctx/state[730]/CLK
     - u_ring/u_link/read_data[3]/CLK
   * - shift
     - FF
     - u_qctx/state[580]/CLK
     - u_ring/u_link/read_data[3]/CLK

The func_on and func_off files name the same registers as sign-off's own record of its run
(build/port_signoff/timing). The shift files do not, for the reason given under Open items.

Time the block as sign-off does, with on-chip variation analysis
(``set_operating_conditions -analysis_type on_chip_variation``) and with recovery, removal and
clock-gating checks enabled. These are settings of the timer, which no SDC carries.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Fails on
   * - Views (scripts/handoff_views.py)
     - a missing or empty view. A LEF whose size is not the die's, that lacks VDD, VDDM or VSS,
       or that has an M7 shape over one of the reserved stripes of the final DEF. Signal pins
       that differ between netlist, LEF and each Liberty file. A GDS without lmp_mig. A SPEF
       that differs from sign-off's extraction of its corner.
   * - Constraints (scripts/handoff_check.py)
     - a difference above 1 ps in worst setup or hold slack, overall, from the inputs or to the
       outputs, or in total negative slack, or any difference in the number of unconstrained
       endpoints, in any mode and corner. It also fails on a missing file, a warning or error
       while reading, a file read from outside the hand-off folder and the kit's Liberty, and an
       SDC command that the timer does not write back as it was read.
   * - Power intent
     - ``make upf-check`` on the hand-off netlist
   * - Negative cases (tests/cases/handoff_bad)
     - an abstract without VDDM and with an M7 obstruction over a stripe, and a func_on SDC
       without the output budget of mig_pwr_en, must both be rejected

The constraints check times each hand-off SDC in OpenSTA (``sta``) on the hand-off netlist, SPEF
and partition Liberty with the kit's Liberty, as your timer would. It times the committed SDC in
OpenROAD on the ECO database with the same files, as sign-off does, because only there does the
procedure find the registers that sign-off found. ``make handoff`` on the final build of b08c384
(runs/final_build_b08c384.rst) gave the same figures on both SDCs in every mode and corner, to
the 0.1 fs that the check prints (build/handoff_checks/timing/compare.txt).

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Worst setup slack
     - Worst hold slack
     - Unconstrained endpoints
   * - func_on
     - SS
     - 5.438 ps
     - 5.641 ps
     - 0
   * - func_on
     - TT
     - 119.530 ps
     - 9.751 ps
     - 0
   * - func_on
     - FF
     - 182.232 ps
     - 4.423 ps
     - 0
   * - func_off
     - SS
     - 5.438 ps
     - 5.641 ps
     - 159
   * - func_off
     - TT
     - 120.418 ps
     - 9.751 ps
     - 159
   * - func_off
     - FF
     - 182.309 ps
     - 4.423 ps
     - 159
   * - shift
     - SS
     - 912.342 ps
     - 22.516 ps
     - 9,656
   * - shift
     - TT
     - 977.529 ps
     - 14.868 ps
     - 9,656
   * - shift
     - FF
     - 1,014.829 ps
     - 8.757 ps
     - 9,656

The func_on and func_off figures equal sign-off's. The 159 unconstrained endpoints of func_off
are scan inputs (SI pins) of flip-flops, 157 of them in u_qctx.

Open items
~~~~~~~~~~

The shift figures are not sign-off's. The kit's clock-gate views (ICGx1_ASAP7_75t_R and its
sizes) put the condition ``(ENA) + (!ENA * SE)`` on the fall arc from CLK to GCLK. In shift,
test_mode holds SE at 1, and OpenSTA then disables the gates' CLK to GCLK arcs as constant
(``report_disabled_edges``), so the gated registers lose their clock and 9,656 endpoints are
unconstrained at every corner. Sign-off removes that condition from its copy of the views and
finds 0 unconstrained endpoints; on the final build of b08c384 its worst shift slack at SS is
814.0 ps of setup and 5.6 ps of hold (build/port_signoff). The check's reference session, run
once for shift at SS with sign-off's copy of the sequential views in place of the kit's on the build of
Release 1.0, gave that build's sign-off figures (901.9 ps and 6.546 ps) and named
u_cord/fab_cq_data[98]/CLK and u_ring/u_link/req_addr[6]/CLK, as sign-off did. The shift SDCs of
the hand-off name other registers, because they were written on the kit's views. Time shift on
clock-gate views without that condition. The hand-off will match sign-off in shift only once the
project builds such views of its own and the hand-off reads them.

The power intent names the top's net ``mig_pass`` as the isolation signal. Placement buffers that
net to reach every clamp, so ``make upf-check`` follows it through buffers before it matches each
clamp to its partition output. The check rejects a power intent whose clamps are said to be gated by
rst_n. The flow keeps repair off the nets from the partition's outputs to their clamps, and each
back-end stage fails if a cell stands there; on the final build of b08c384 the check passes with
329 clamps for the 329 outputs that drive a load, and the other 54 drive nothing. An earlier
build had 12 hold cells (HB4xp67) on such nets.

The LEF of this hand-off covers M1 to M6 over the whole block, pins included, and a router that
reaches a pin touches the obstruction. The views stage now opens a corridor to each signal pin on
the pin's layer, from the block edge to 0.20 um past the pin's inner end and 0.10 um to each side
(runs/partition_pins.rst). The partition's LEF of the final build has them, and the top routed
with no marker at the partition's pins.

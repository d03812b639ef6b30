Placement checks seen to fail
=============================

The ``ci-place`` target stops on an unconstrained endpoint, a constraint that
matches nothing, an illegal macro or an unconnected supply. Each stop was run
on a bad input before the target was trusted.

.. list-table::
   :header-rows: 1

   * - Bad input
     - What stopped it
     - Tool lines
   * - tests/cases/unconstrained_endpoint (output z has no delay)
     - check_setup in flow/place.tcl with PLACE_STOP=global
     - ``place: the constraints leave 1 findings: {z is unconstrained}``
   * - lmp_mig's SDC without its set_output_delay lines
     - check_setup in flow/place.tcl with PLACE_STOP=global
     - ``place: the constraints leave 382 findings: {mbist_done is unconstrained} {mbist_fail is unconstrained} ...``
   * - the same SDC with ``set_false_path -to [get_pins u_tx/no_such_register/D]``
     - the grep for unmatched objects in ``ci-place``
     - ``[WARNING STA-0363] pin 'u_tx/no_such_register/D' not found.``
   * - one SRAM's VDD pin disconnected and the global connections cleared
     - check_supplies in flow/open.tcl
     - ``supplies: u_rx/u_interrupt/u_ram/VDD is on no net``
   * - tests/cases/floorplan_bad (a mirrored park buffer, a missing M7 stripe, a plain flop)
     - scripts/check_floorplan.py
     - ``FAIL: lmp_port: macro u_cord/u_park/u_ram (fakeram_256x128): rotated or mirrored (FS)``

Unconstrained endpoints
-----------------------

The endpoint stop has two parts, and each catches what the other misses.

.. list-table::
   :header-rows: 1

   * - Part
     - What it fails on
   * - ``check_setup -verbose`` with its names read back
     - every endpoint it names, such as a flop data pin that no clocked path
       reaches or an output port without an output delay or a clocked path,
       every line of the other classes (unclocked register pins, multiple
       clocks, loops, generated clocks), any line the script cannot read, and
       a count that differs from the names listed
   * - the port scan of the constraints read back with ``write_sdc``
     - every signal port other than a clock source without an input delay,
       output delay or case value, which covers input ports (never endpoints)
       and output ports driven by a tie cell (constant to the timer)

Scan outputs alone are let through by name (``scan_out`` and ``scan_out[n]``),
because the chains are stitched after placement. In the CI run below the
timer named no scan output at either level, so the count let through was 0
at both. Before stitching the partition's scan_out and the top's
scan_out[6:0] are driven by tie cells, which the timer treats as constants,
and the top's scan_out[7] has an output delay and a clocked path through its
clamp.

check_setup used to run without ``-verbose``. This OpenROAD build then prints
one count line per class and no names, and the script dropped every count
line of the unconstrained class, so this part never stopped a run. The port
scan alone stopped the first run of the lmp_mig negative. The earlier version
of this record said that check_setup reports no output port that lacks a
delay. That is wrong. It names such a port whenever a clocked path reaches it
(z in the small case, and 382 of lmp_mig's 383 outputs). It skips only the
tie-driven ones (lmp_mig's ``scan_out``).

Runs
----

Every run below used the place.tcl gate as named, with PLACE_STOP=global.
"Port scan off" means a copy of the script outside the repository with the
port scan cut out, so that only check_setup can stop the run. "Before" means
the script of commit 2a8f4f1, without ``-verbose``.

.. list-table::
   :header-rows: 1

   * - Input
     - Gate
     - Result
   * - small case
     - place.tcl
     - stopped, 2 findings (``{z is unconstrained} {z has no delay}``)
   * - small case
     - place.tcl, port scan off
     - stopped, 1 finding (``{z is unconstrained}``)
   * - small case
     - before, port scan off
     - gate passed, and the stage stopped later in check_supplies, because
       the case has no grid
   * - small case without its clock
     - place.tcl, port scan off
     - stopped, 5 findings, the first ``Warning: There are 2 unclocked register/latch pins.``
   * - small case
     - place.tcl, port scan off, ``-verbose`` removed
     - stopped, ``check_setup counted 1 unconstrained endpoints and named 0``
   * - lmp_mig without output delays
     - place.tcl, port scan off
     - stopped, 382 findings
   * - lmp_mig without output delays
     - before, port scan off
     - passed, ``worst slack max 54.489``
   * - lmp_mig without output delays
     - place.tcl
     - stopped, 765 findings (382 endpoints and 383 ports without a delay)
   * - ``make ci-place`` on the working tree
     - place.tcl
     - passed at both levels in 14 min 51 s on 4 threads, 0 scan outputs let
       through, ``worst slack max 44.590`` (lmp_mig) and ``-246.296`` (lmp_port)

The small case gives these lines from check_setup:

.. code-block:: text

   Warning: There is 1 unconstrained endpoint.
     z

The lmp_mig negative gives these:

.. code-block:: text

   Warning: There are 382 unconstrained endpoints.
     mbist_done
     mbist_fail
     mctx_req_count[0]

You can repeat the runs from the repository root. The CI run makes the
partition's floorplan that the lmp_mig negative starts from.

.. code-block:: sh

   make ci-place CI=build/ci_gate THREADS=4

   export FLOW_HOME=/opt/orfs/flow
   cut='import sys; t=open(sys.argv[1]).read(); w=t.index("  write_sdc $out_dir/constraints_as_read.sdc"); s=t.rindex("\n\n",0,w)+1; e=t.index("  if {[llength $open]}"); open(sys.argv[2],"w").write(t[:s]+t[e:])'
   git show 2a8f4f1:flow/place.tcl > build/ci_gate/place.tcl.orig
   python3 -c "$cut" flow/place.tcl build/ci_gate/place_no_port_scan_new.tcl
   python3 -c "$cut" build/ci_gate/place.tcl.orig build/ci_gate/place_no_port_scan_orig.tcl

   mkdir -p build/ci_gate/endpoint_case
   OUT_DIR=build/ci_gate/endpoint_case openroad -exit -no_init -threads 1 tests/cases/unconstrained_endpoint/floorplan.tcl
   LEVEL=lmp_mig OUT_DIR=build/ci_gate/endpoint_case THREADS=1 PLACE_STOP=global \
     SDC=tests/cases/unconstrained_endpoint/constraints.sdc openroad -exit -no_init flow/place.tcl

   mkdir -p build/ci_gate/negative
   cp build/ci_gate/lmp_mig/2_5_scan.odb build/ci_gate/negative/
   grep -v set_output_delay constraints/lmp_mig/func_on.sdc > build/ci_gate/negative/func_on_no_output_delay.sdc
   LEVEL=lmp_mig OUT_DIR=build/ci_gate/negative THREADS=4 PLACE_STOP=global \
     SDC=build/ci_gate/negative/func_on_no_output_delay.sdc openroad -exit -no_init build/ci_gate/place_no_port_scan_new.tcl

The other rows swap the script for build/ci_gate/place_no_port_scan_new.tcl or
build/ci_gate/place_no_port_scan_orig.tcl. The row without ``-verbose`` runs
a copy of the first made with ``sed 's/check_setup -verbose /check_setup /'``.
The row without a clock reads an SDC of two lines that set the delays of a, y
and z without naming a clock.

Other findings
--------------

check_power_grid failed on the correct SDC right after global placement,
because cells sit on their rails only once legalized, and the keep-out check
found 556 unlegalized cells inside macro halos in the top. The target now
legalizes with detailed_placement before both checks. The first full run took
572 s on 8 threads without it.

What was not run again
----------------------

The unmatched-object, supply and floorplan rows come from the first runs of
these stops (build/ci_neg, copied from build/lmp_mig/2_5_scan.odb). Their
logs are gone, and they were not repeated. The first run of the lmp_mig
negative reported ``place: the constraints leave 385 findings: {scan_out has
no delay} {mbist_done has no delay} ...`` on an earlier netlist. That log is
gone too, and the same input now gives 383 ports without a delay.

The unmatched-object check greps the logs for OpenSTA's ``not found``
warnings, so it depends on the wording of those warnings. The endpoint stop
depends on the wording of check_setup's count lines in the same way, but it
fails on any line that it cannot read.

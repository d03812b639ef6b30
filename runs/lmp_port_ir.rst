Static IR drop at the top
=========================

The whole sign-off run of the top after its ECO (build/port_signoff, runs/lmp_port_signoff.rst)
measured static drop with the bump map's feed points:

.. code-block:: text

   Net              : VDD
   Total power      : 3.96e-02 W
   Worstcase IR drop: 3.72e-02 V
   Percentage drop  : 5.31 %
   Maximum current  : 1.19e-02 A

VSS dropped 3.42% and VDDM 2.52%. The specification's share for the top is now 1.8% (12.6 mV at
0.7 V).

Where the drop is taken
-----------------------

The worst drop of the cell supply pins in each 50 um tile, read from sign-off's
ir/VDD.voltage.csv and ir/VSS.voltage.csv, in mV (north row first, ``-`` where the partition
holds no top cell):

.. code-block:: text

   VDD      x 0    50   100   150   200   250
   y 150    12.8  15.1  15.6  27.2  32.8  34.8
   y 100    13.4  14.6  11.4     -     -  35.2
   y  50    11.7  12.3  13.2     -     -  36.5
   y   0    11.8  13.5  19.6  31.5  36.7  37.2

   VSS      x 0    50   100   150   200   250
   y 150    22.6  20.5  18.2  21.2  21.4  21.2
   y 100    20.1  18.1  18.1  23.9     -  20.6
   y  50    19.9  20.4  17.6     -     -  18.8
   y   0    22.6  20.0  19.6  18.9  18.6  18.4

Two causes show:

- VDD has 5 bumps, all at x = 125 um or less. The partition's columns (x 134 to 250 um) carry
  VDDM and VSS straps on M9 over the whole die height, so the always-on area south and east of
  the partition draws its VDD along M8 and M9 from the west. The drop there is 27 to 37 mV
  against 11 to 15 mV west of x = 150 um.
- Even beside a bump, VDD drops about 12 mV and VSS about 18 mV, and VSS is nearly uniform over
  the die with 8 bumps spread evenly. That part of the drop lies in the vertical path from M9
  to the M1 rails (the stacks through M7 between the reserved stripes, the M5 and M6 straps at
  5.4 um and the rails), not in the mesh. It alone is at the 1.8% share.

What follows from it
--------------------

The VDD straps and bumps must reach the always-on area south of the partition: the partition's
VDDM straps on M9 should stop at its south edge, and the bump sites there carry VDD. The sites
should be given out by current (about 57 mA on VDD, 21 mA on VDDM and 78 mA on VSS at the
workload's power) rather than by a fixed checkerboard. The vertical path needs more
parallel stacks and wider or denser M5 and M6 straps, checked against the signal tracks they
take at global route. None of these changes has been made or run yet.

====================================================
r03: bank channels, memory ties and the Metal5 grid
====================================================

The trial placement of r02, repeated on the current RTL, left the bank
channels empty and overflowed global routing at their mouths. The trial
global route printed the following.

::

  [WARNING GRT-9012] 5% of the die asks for more than detailed routing can fill,
  up to 206% near (28.9, 1066.9) um.
  capacity:22 usage:34 congestion:12  bbox = (698.48, 620.54) - (705.68, 627.74)
  [INFO RSZ-9912] Tie cells held too many pins or too much wire: added 2996

The crowded gcells lie at the spine end of each channel and at the west end
of the upper channel, where the stacks stood flush with the core edge. A
channel had one mouth, so every wire of both banks left through it, and the
reference rows from the west pins had no vertical track beside the stack.
The placer had put the capture registers at the pins, but the detailed
placer then moved every cell out of the channels (a capture register of bank
1 went from 8 um below its pin to 242 um away), because it clears an area
under a partial blockage. The repair gave each of the 2,974 constant memory
pins a tie cell of its own.

The following changes went into one run.

- The channel height is derived from the live pins of a facing pair (168)
  and the horizontal tracks on Metal3 and Metal5 after the router's
  adjustments (3.72 a micron), at 60% use, giving 86 um.
- The stacks stand 40 um off the core edge, so that each channel has two
  mouths and the west pins reach the channels on Metal2 and Metal4.
- The partial blockages in the channels were removed. The hard blockage
  between the pairs stays.
- A register that a memory output feeds alone is placed at its pin and held
  there during global placement.
- Neighbouring constant pins of one value share a tie cell, eight at most
  within 60 um, and these nets are marked dont_touch.
- Metal5 straps run across the core and join TopMetal1 only.

The following table compares the two placements (slow corner, estimated
wires).

======================== ================== ==================
Figure                   Before             After
======================== ================== ==================
Channel height           80 um              86 um
Tie cells at memories    2,996              412
Trial global route       5% over, 206%      no overflow
Placed WNS               -0.01 ns           +0.98 ns
Utilization              53%                53%
======================== ================== ==================

After the change the router reported 159 gcell edges over their adjusted
capacity, all with free tracks. The 250 output pins of the single-port
memories still show a capacitance limit of 6.4e-14 in their Liberty, which no
load meets. No congestion heat map was drawn, since OpenROAD's image export
does not fill it without the GUI.

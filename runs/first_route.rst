First detailed route and the macro track phase
==============================================

The first pass of the back end (clock tree, global route, detailed route) ran on the placed
database of commit 5cc6c62. Global routing left no edge over its physical capacity. Detailed
routing stopped after four rounds with 358 violations, because the count no longer fell::

    [WARNING DRT-9910] 358 violations are left after 4 rounds; this layout does not close.
    [INFO DRT-9984] Why: the count no longer falls. Cure: move what is fixed at the places
    above (obstructions, straps, pins), or give the pins there room.

Of these, 332 sat on the pin edge of the age list (x = 99.8 um, y = 118 to 152 um): M4 spacing,
end-of-line and short markers between signal stubs and the macro's M4 supply stripes, and V4
and V5 cut spacing just outside the edge. The remaining markers were obstruction spacing
between back-to-back macros: banks 1 and 2, 3 and 4, 5 and 6 stood 0.020 um apart, and each
program queue 0.010 um from its in-flight memory.

Cause
-----

The floorplan puts macro corners on the site grid (0.054 um), so each macro's pin column lands
at some phase of the M3 (0.036 um) and M5 (0.048 um) tracks. The fakeregfile_128x64 pins are
0.024 um deep, with its M4 supply stripes only 0.048 um inside the edge. At the age list an M5
track ran 0.006 um inside the pin edge, and since the logic in front of its 212 pins is dense,
the router dropped vias onto the pins that crowd the supply stripes. The map queue, the same
macro facing an empty channel, had an M5 track 0.018 um inside its edge and an M3 track
0.009 um outside it, and routed clean. Moving only the age list by -0.108 um to that phase
took the age list to zero markers in a trial.

Back-to-back macros need the wide-metal spacing of M4 (0.072 um) between their obstructions.
A first fix with one M5 pitch (0.048 um) still left three bank pairs in violation.

Fix
---

The clock tree stage now moves every macro, before anything else, by at most 0.072 um to the
map queue's phase, and then moves the eastern macro of any back-to-back pair east by the common
M3 and M5 pitch (0.144 um) until the gap is at least 0.072 um. A wider keep-out on the age
list's pin side (6 um) was tried on the way and did not change the count, but it stays, since
it keeps the cells clear of the pins.

==========================  ===========  =========  ==============
Run                         violations   rounds     route time (s)
==========================  ===========  =========  ==============
macros as placed            358          4          15
age list moved alone        15           5          10
all macros on the phase     0            6          9
==========================  ===========  =========  ==============

The macro moves belong in the floorplan script, where they would also put the power grid's
macro connections in their final place. They were made in the clock tree stage because the
floorplan script was not part of this work.

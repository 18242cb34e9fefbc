Choice of LANES
===============

``LANES`` sets the size of the lane array and is chosen to bring the placed
instance count nearest the planned 48,000, which includes the clock tree,
repair and hold buffers.

The first netlist at ``LANES`` = 32 synthesized to 38,817 cells and placed at
42,730 instances (run 1). Taken to GDS (run 2), the clock tree, repair and hold
buffers brought it to 45,955, with setup met by 39 ps and hold by 6 ps after
extraction. That left about 2,000 instances to spend.

Synthesis of the same RTL at 34 and 36 lanes gave 41,023 and 42,059 cells, so
two lanes cost about 1,040 synthesized cells. With the roughly 6,900 cells
that layout added at 32 lanes, 34 lanes pointed at about 47,900 and 36 lanes
at about 49,000. We set ``LANES`` = 34, which makes the search 34 x 12
positions and the window 41 pixels wide.

The cases in ``tests/cases`` were generated again for 34 lanes, and the bench
reads ``LANES`` from the ``ID`` register to check that they match.

Run 5 confirmed the choice: 48,046 placed instances at GDS.

Not checked: the count at 36 lanes was never placed, so the cost of two more
lanes in layout is an estimate from synthesis.

C0 top: global route overflow beside the landing stacks
=======================================================

Run: ``make c0-grt-grd_top`` (4 threads) on the C0 partitions of
c0-first-layout, one variant after another, then ``make c0-layout`` on the
variant kept. IR drop was read with ``signoff run --only ir`` on the routed
variant.

With A0's grid, C0's top ended global route with 11 tracks of overflow, all
against the adjusted capacity with free tracks left, at x = 179.0 to 180.1,
196.1, 229.1 and 270.2 um. These lie at 11.652, 4.652, 14.2 and 7.196 um of
the 24 um band period, on the inner landing straps, as in A0
(top-landing-columns). Each of these straps stacks vias from M7 to every rail
of its net in the spine, and the pads of a stack take tracks of M2 to M6 in
each row.

.. list-table::
   :header-rows: 1

   * - Variant
     - Overflow after repair (tracks)
     - IR VDD / VSS
   * - A0's grid (C0's own pins)
     - 11
     - 
   * - the four inner straps land on every other rail of their net, in turn
     - 4
     - 1.044 / 0.539% (VDD over 1%)
   * - the same, clearance 0.6 um at the band straps
     - 11
     - 
   * - the same, clearance 0.1 um at the inner straps
     - 4
     - 
   * - stack vias on the routing tracks (``-ongrid`` M3 to M6), every rail
     - 2
     - 
   * - the same with A0's pins (kept)
     - 3
     - 0.873 / 0.717%
   * - on-grid stacks, VSS inner straps on every other rail, A0's pins
     - 4
     - 
   * - on-grid stacks, M2 reserve 0.35 in place of 0.25
     - 14
     - 

Landing on alternate rails freed the tracks beside the inner straps, but
VDD has only three landing straps a band, and its worst drop doubled, at
the clock buffers at the spine's north edge (``clkbuf_2_2_0_clk``, x = 303.0,
y = 11.6 um). That variant was taken out of the flow.

Putting the stacks' intermediate vias on the routing tracks makes each pad
take one track of its layer instead of parts of two, and keeps a stack at
every rail. The kept variant's drop is 0.87% on VDD and 0.72% on VSS, with
the worst points at the clock root and its first buffers in the spine's top
row (``clkbuf_10_1__f_clk`` at x = 130.4 um, ``clkbuf_0_clk`` at 198.1 um),
against 0.52 and 0.43% in A0. We did not measure C0 with A0's stock stacks,
so the share of the rise that comes from the on-grid vias and the share
that comes from C0's own clock tree and its 6% more power are not known.
The remaining overflow moved off the
straps: with A0's pins it lies at x = 182.4, 198.4, 213.8 and 286.1 um, in
the spine's top rows under the slices' pins and under the M7 bands, all on
M2 (the router's final report: M2 1 horizontal, total 2). A larger M2
reserve sent more of those wires to the same gcells and was worse.

Not closed: no variant ended global route with zero overflow. What limits it
now is M2 in the spine's top rows, where the slices' pins come down and the
spine's east-west wires cross; the detailed router closes it with no marker.
The kept variant (``LANDING_VIAS_grd_top=ongrid``, A0's pins) routed at
+48.6 ps setup and +6.7 ps hold in the router's timing.

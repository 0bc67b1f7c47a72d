=======================================
Run record: first slice place and route
=======================================

1 What was run
==============

The slice was placed, given its clock tree, routed globally and routed in detail on the netlist
before the trunk register and the local reset registers (runs place-1, place-2, groute-1 and
route-1 in runs.csv). The strip was 793.6 x 131.8 um with a 122.3 um hub, a 28.1 um north band, a
34.0 um south band and 8.2 um channels.

2 Failures
==========

At placement the worst paths were the trunk and the synchronized reset, as the following excerpt
of the placed report shows.

::

   spine to coef_out           -154.8  u_spine.spine_q[712] -> u_spine.coef_out_q[712]
   spine to tile coef          -165.0  u_spine.spine_q[712] -> u_tile7/coef_own[88]
   reset synchronizer          -162.2  u_reset_sync.rst_n_out -> u_feed.ws1_q[34]

At global route the south band carried far more horizontal demand than it has tracks, and every
long path in it lost several hundred picoseconds to detours.

::

   band           direction    gcells  tracks_over  worst_use
   south band     horizontal     9450        39538       155%
   south band     vertical       4684         6887       150%
   hub            vertical       2000         3918       150%
   corner     setup_ps setup_tns_ps    hold_ps
   ss           -766.3   -1796633.0       12.0

The detailed route did not converge (300,111 markers, most of them shorts and end-of-line
keep-outs in the south band and the hub) and its database is not usable.

3 Diagnosis and fixes
=====================

The trunk hop of about 690 um cannot be met in one clock, so the trunk is registered again at
mid-strip (trunk_q). The western tiles load from the spine source register and the eastern tiles
and coef_out from trunk_q, so the band still carries one trunk at every cut. The synchronized reset
reached registers 780 um away, so every region now has its own local reset register. Both changes
are in the RTL, the model and the bench, which pass (commits 75f529a, aa13f7b, a076273, fb1184a).

The congestion has not been fixed. The south band's 155% horizontal use means that the band needs
about half as many tracks again as its 34 um give, so the next floorplan widens it from the
congestion map, and the hub's vertical use calls for a wider hub or a less dense one. The routed
wire lengths also show no wire on M7, which the top is allowed to use: that is checked first,
because M7 over the tiles would take the vertical load off the bands.

4 Not checked
=============

The slice has not been placed on the new netlist, so none of the figures above shows the effect of
the trunk register or the local reset registers. No whole sign-off run of the slice has been made.

Of the 299,910 markers in the final check, 268,414 (89%) lie in the south band and 26,504 (9%) in
the hub. The GDS was merged with KLayout from this route only to try the merge: it holds the kit's
cells and the tile's GDS, and the SRAMs are left as empty cells. It is not a candidate for
sign-off.

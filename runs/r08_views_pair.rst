======================================================================
Run r08: hand-off views and the abutted pair on a stand-in database
======================================================================

The view scripts and the abutted-pair check were run on the clock-tree
database of run r04 (placed, with a tree, not routed), since no routed
database exists yet. Parasitics were estimated from placement. The command
was::

    make views-timing abutted-pair VIEWS_DB=build/flow/cts.odb VIEWS_PARASITICS=placement

Each corner's model was written in a session of its own with only that
corner's libraries loaded, from ``constraints/fuxin_sd_views.sdc`` (no input
driving cell).

Figures
-------

The run times and the pair differences are listed below. A difference is the
slack of the pair timed from the two Liberty models minus the slack of the
pair timed flat from both netlists, for each of the 141 bus bits.

=================================  ===================  ===================  ===================
Item                               SS                   TT                   FF
=================================  ===================  ===================  ===================
Write views, time and peak memory  170 s, 2.07 GB       198 s, 2.07 GB       171 s, 2.08 GB
Flat pair timing                   282 s, 3.31 GB       275 s, 3.31 GB       251 s, 3.32 GB
Setup difference                   -0.42 to -2.99 ps    -0.29 to -2.02 ps    -0.23 to -1.51 ps
Hold difference                    +19.3 to +24.2 ps    +13.9 to +17.5 ps    +10.6 to +13.8 ps
=================================  ===================  ===================  ===================

Setup agrees within 3 ps on every bit at every corner. Hold misses the 5 ps
bar on all 141 bits at every corner (423 failing checks), so the check fails.
The fault run (10 ps added to one SS arc of bus_out_data[37]) failed at that
bit, as it must.

Cause
-----

A timing model holds one delay for each arc. The flat timing gives the early
and late paths different loads, because the cell libraries give each pin a
range of capacitances, so one register's clock arrives at different times
for setup and for hold. For bus_in_valid at SS the spread is 11.0 ps at the
launching register and 12.8 ps at the capturing one. A two-instance test
with no parasitics showed the same +5.9 ps on hold, so the miss comes from the
model format and not from the stand-in's wiring.

Adding the measured spread to the models' hold arcs, or writing a separate
hold model, would shape the models to the check, and neither was done. The
miss is listed as open. The run on the final routed database is still to be
made.

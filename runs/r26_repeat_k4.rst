.. ----------------------------------------------------------------------------
.. r26_repeat_k4.rst  Second clean build to detailed routing, against r25
.. ----------------------------------------------------------------------------

=====================================================================
r26: a second clean build through detailed routing, against run r25
=====================================================================

1 The run
=========

Run r26 is ``make grt`` and then ``make route`` of commit ab0b110 in
another fresh clone with an empty build folder (its own folder and shell,
14 threads). Commit ab0b110 has the design and flow files of 217c204, which
run r25 built; the commits between change only documents and views/. The
first 15 minutes ran beside the CI run of 6f79545. The run stops after
detailed routing, and was not taken through the ECO, GDS or sign-off.

2 Result
========

Each stage's database of r26 was compared with r25's byte for byte
(``cmp``)::

    synth      same file (and synth.v the same file)
    floorplan  same file
    gplaced    same file
    placed     same file
    cts        same file
    grt        same file
    routed     same file

Detailed routing went through the same violation counts at every tenth of
every pass (70,629 after the first, then 10,649, 7,572, 284, 7 and 0), and
ended at 1,203,377 um and 2,242,775 vias, as r25 did; the stage took
52 min.

Unlike run r23 against r22 (plan 8.8), the tree-stage databases of the two
clean builds are the same file: the object order is the same, and the two
masters' header numbers that differed in the tree-stage repeats on r22 came
out the same here.

3 What was not checked
======================

This is one pair of builds on one machine. Its files being equal does not
show that every pair will be; the numbering of masters' headers, which
differed between two tree-stage repeats on r22, is not fixed by the flow.
The stages after detailed routing were not repeated.

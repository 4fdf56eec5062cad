.. ----------------------------------------------------------------------------
.. r15_eco_on_r12.rst  ECO repair step on r12's routed database
.. ----------------------------------------------------------------------------

==========================================
r15: ECO repair on r12's routed database
==========================================

Run r15 is the first run of the ECO stage (flow/eco.tcl), on the routed
database of run r12, whose sign-off found 63 setup misses at SS (-35.7 ps),
48 hold misses at FF (-15.7 ps) and 1,987 slew misses. Only the repair step
ran to its end. Its routing step was stopped during pin access, so that run
r14's detailed routing had the memory, and r14 is the first run of that
step.

1 Extraction
============

The stage extracts the routed database with the platform's rules (17 min)
and reads the result at SS, TT and FF. Its figures before any repair agree
with sign-off's on r12: the same 63 setup misses with the same worst slack
and the same 1,987 slew misses. Hold at FF differs by 3.6 ps (42 misses,
worst -12.1 ps, against sign-off's 48 and -15.7 ps), because sign-off reads
its own copies of the sequential libraries.

2 First attempts
================

The resizer's repair_timing with only its Vt-swap move stopped with a
segmentation fault on the extracted parasitics, right after listing the 102
endpoints within the margin::

    [INFO RSZ-0100] Repair move sequence: VTSwapSpeed
    [INFO RSZ-0094] Found 102 endpoints with setup violations.
    Signal 11 received

Two earlier attempts stopped on script errors (the FF glob found a second
SIMPLE_RVT library, and sta::corners no longer exists in this OpenSTA, which
names corners scenes). The repairs are therefore the stage's own: a Vt swap
of every combinational cell on a path within 5 ps at SS, sizing up of the
drivers of slew misses, and delay buffers in front of hold misses as far as
setup allows.

3 Result
========

The figures after each repair are listed below (worst slack in ps, failing
endpoints in parentheses).

============== ============= ============= ============= ============= ======
Step           Setup SS      Hold SS       Hold TT       Hold FF       Slew
============== ============= ============= ============= ============= ======
Routed (r12)   -35.7 (63)    17.5 (0)      -3.7 (2)      -12.1 (42)    1,987
Vt swap        5.1 (0)       17.5 (0)      -3.7 (2)      -12.1 (42)    1,987
Slew repair    5.1 (0)       17.5 (0)      -3.7 (2)      -12.1 (42)    87
Hold repair    5.1 (0)       25.2 (0)      8.7 (0)       3.0 (0)       87
============== ============= ============= ============= ============= ======

The Vt swap moved 480 cells to SLVT in one round (4,028 path pins), with no
change of footprint or wiring. The slew repair sized up 55 drivers in four
rounds. The 87 pins it left are clock-gate test enables in the whitening
unit on two nets whose BUFx24 drivers have no larger size, and one INVx13
net. The stage now splits such a net (the farther half of its loads get a
buffer), which was added after this run. 87 hold buffers went in front of
85 endpoints. The legalizer moved only the new and resized cells, and 262
nets changed, of which 175 had wires to remove.

4 What was not run
==================

The routing step and the figures after routing were not run on r12's
database. The repair step took 12 min beside the reading of the extraction
(13 min) and the extraction itself.

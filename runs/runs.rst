.. ============================================================================
.. runs.rst  Table of the implementation runs
.. ============================================================================

====================
Implementation runs
====================

1 Table
=======

Each row below is one run that decided something. Timing is the synthesis
timer's estimate at SS with the layout estimate of wires, tree and port
buffers, unless the stage column says otherwise. A dash marks a figure that
the stage does not give.

====  ==========================  ===========  ==========  =====  ====  =========  ====  ===========  ===================
Run   RTL                         Stage        WNS (ps)    TNS    Hold  Overflow   DRC   Cells        Area (um2)
====  ==========================  ===========  ==========  =====  ====  =========  ====  ===========  ===================
S1    first RTL, FRAMERS=4        synthesis    -107        -      -     -          -     120,501      23,253
S2    first RTL, FRAMERS=2        synthesis    -91         -      -     -          -     92,007       19,279
S3    back end reworked           synthesis    +2          -      -     -          -     81,071       17,392
S4    front end reworked          synthesis    +2          -      -     -          -     84,182       17,683
P1    S4                          placement    -76.7       -509   -     -          -     101,633      32,592 (die)
====  ==========================  ===========  ==========  =====  ====  =========  ====  ===========  ===================

2 Records
=========

The records of the runs are in ``trial_synthesis.rst`` and
``first_placement.rst`` beside this table.

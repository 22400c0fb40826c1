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

====  ==========================  ===========  ==========  =====  ======  =========  ====  ===========  ===================
Run   RTL                         Stage        WNS (ps)    TNS    Hold    Overflow   DRC   Cells        Area (um2)
====  ==========================  ===========  ==========  =====  ======  =========  ====  ===========  ===================
S1    first RTL, FRAMERS=4        synthesis    -107        -      -       -          -     120,501      23,253
S2    first RTL, FRAMERS=2        synthesis    -91         -      -       -          -     92,007       19,279
S3    back end reworked           synthesis    +2          -      -       -          -     81,071       17,392
S4    front end reworked          synthesis    +2          -      -       -          -     84,182       17,683
P1    S4                          placement    -76.7       -509   -       -          -     101,633      32,592 (die)
R1    S4, tree and routing        route        -           -      -       3,890      3     -            -
R2    rows 5.4 um apart           final        +21.1       0      +9.5    2,094      0     -            -
R3    macros on the tree          route        -           -      -       1,433      5     -            -
R4    RTL c5a5a05                 final        +16.9       0      +9.2    1,474      0     -            -
R5    port buffers kept           final        +27.6       0      +10.1   1,485      0     -            -
R6    constant ports skipped      route        -           -      -       1,544      3     -            -
R7    RTL 1c083a6                 sign-off     +44.7       0      +8.7    1,366      0     101,878      14,978 (cells)
R8    R7, LVT tree buffers        tree         -           -      -       -          -     -            -
R9    R7, M8 and M9 at 5.4 um     final        -14.4       -47.4  +9.1    -          0     -            -
R10   grid, placement repair      final        +17.9       0      +10.2   1,419      0     -            -
R11   R10, clock pin moved        final        +19.1       0      +10.3   2,141      0     -            -
R12   RTL dae5a64                 final        +22.1       0      +2.5    2,295      0     -            -
R13   R12, M7 over macros         sign-off     +34.9       0      +9.4    1,498      0     99,736       14,815 (cells)
R14   headroom set, macro M6      sign-off     +29.0       0      +5.0    77         0     99,329       14,825 (cells)
R15   R14, core M6 over macros    sign-off     +25.7       0      +9.0    88         0     -            -
R16   R15, 50 um leaf clusters    sign-off     +43.8       0      +7.1    103        0     -            14,814 (cells)
R17   R16, repair after routing   sign-off     +43.8       0      +7.1    103        0     99,750       14,814 (cells)
E1    1.1, exact rule             ECO final    -153.5      -      -       -          -     -            -
E2    E1, anchors                 ECO final    -94.0       -      -       -          -     -            -
E3    1.1, registered state       ECO final    -243.3      -      -       -          -     -            -
E4    E3, repair of new cells     ECO final    +1.1        -      -       -          -     -            -
E5    E4, kit list barred         ECO final    -18.9       -      -       -          -     -            -
E6    E5, distance budget         ECO final    -15.6       -      -       -          -     -            -
E7    E6, gates by registers      ECO final    +0.3        -      -       -          -     -            -
E8    E7, 60 ps on all inputs     ECO final    -46.5       -      -       -          -     -            -
E9    E8, D-pin taps kept         ECO final    -18.6       -      -       -          -     -            -
E10   E9, change check            ECO          -           -      -       -          -     -            -
E11   E9, close_reachable         ECO final    +12.5       -      -       -          -     -            -
E12   E11, missing tap added      ECO final    -5.0        -      -       -          -     -            -
E13   E12, kit OR2, margin 50     ECO final    -4.0        -      -       -          0     99,949       14,833 (cells)
E13   as above                    sign-off     +13.6       0      +7.2    -          0     99,949       14,833 (cells)
C2    R17, grade's report         final        +41.8       -      +9.45   -          -     -            -
C4    E13, grade's report         final        +13.35      -      +9.45   -          -     -            -
B1    E13 at 625 ps               timing       -67.9       -      +7.2    -          -     -            -
G1    grade, 1.1 RTL at 625 ps    sign-off     +20.9       0      +9.25   94         3     98,364       14,908 (cells)
G2    G1, markers rerouted        sign-off     +20.9       0      +9.25   94         0     98,364       14,908 (cells)
N1    1.3 on E13, count decoded   ECO final    -33.2       -      -       -          -     -            -
N2    N1, tap buffers, repair     ECO final    +8.3        -      -       -          0     -            -
N3    N2, second repair round     ECO final    +11.1       -      -       -          0     -            -
N4    N3, shifted thresholds      ECO final    +14.4       -      +9.5    -          0     -            -
N4    as above                    sign-off     +28.5       0      +6.33   -          0     100,208      14,855 (cells)
K1    1.3 on G2, flags rebuilt    ECO final    -51.4       -      +9.2    -          -     -            -
K2    K1, tap buffers             ECO final    -53.8       -      +9.2    -          -     -            -
K3    K2, repair on routed wires  ECO final    -24.3       -      +9.24   -          -     -            -
K4    K3, second round            ECO final    -21.5       -      +9.24   -          -     -            -
K5    K4, shifted thresholds      ECO final    +18.3       -      +9.24   -          0     -            -
K5    as above                    sign-off     +18.5       0      +8.69   -          0     98,774       14,946 (cells)
K6    K5, late clock branches     ECO final    +8.7        -      +9.24   -          0     -            -
K6    as above                    sign-off     +9.0        0      +7.89   -          0     98,774       14,946 (cells)
L1    1.4 RTL, first form         sign-off     +35.6       0      +9.72   101        3     99,374       14,767 (cells)
L2    L1, markers rerouted        sign-off     +35.6       0      +9.72   101        0     -            -
H1    1.4 RTL at 625 ps           sign-off     +29.5       0      +9.04   41         0     100,622      14,882 (cells)
L3    RTL b4d441d (RV-1)          sign-off     +30.9       0      +10.0   134        0     99,476       14,821 (cells)
H3    L3's RTL at 625 ps          sign-off     +13.9       0      +8.38   120        0     101,811      14,989 (cells)
L4    1.5 RTL (RF-6)              sign-off     +23.3       0      +9.48   82         0     100,667      14,835 (cells)
H4    L4's RTL at 625 ps          sign-off     +16.2       0      +5.85   94         0     100,613      14,967 (cells)
H5    H4, grade M5 at 2.7 um      route        -           -      -       114        6     -            -
H6    H5, markers rerouted first  sign-off     +27.6       0      +9.27   114        0     101,218      14,947 (cells)
====  ==========================  ===========  ==========  =====  ======  =========  ====  ===========  ===================

2 Records
=========

The runs are recorded in "Trial synthesis, S1-S4", "First placement, P1",
"First routed runs, R1 to R9", "Closure runs R10-R13", "Routing headroom over
the register files", "Closure on the frozen outline", "Hand-off views" and
"Static IR drop, flow report and sign-off". Rows R2, R4, R5 and R9 to R12
give the flow's own final timing. Rows R7 and R13 to R17 give sign-off's
figures (worst setup at SS, worst hold at FF), R14 and R15 from partial
runs, R16 from a full run that failed electrical only, and R17 from a
partial run of placement, electrical, slack, power and routing on its final
DEF (``build/so_r17/report.json``), whose figures are those of the release
run. Overflow is the global router's, in tracks, and DRC the detailed
router's markers, both from the flow's logs of the run.

Runs C2 and C4 give the final report of the 1.6 GHz grade's flow on R17
and E13 with their own constraints, worst setup at SS and hold at FF,
recorded in "Final report correlation with sign-off". B1 is E13 timed under
the grade's constraints with sign-off's parasitics, in "1.6 GHz grade,
starting point from release 1.1". G1 and G2 are the grade's layouts, in
"Layout and closure of the 1.6 GHz grade". G1's figures come from a partial
sign-off (slack, electrical, frozen, clocks, placement, routing), and its
DRC column counts the router's markers. G2's come from a full sign-off
with ``--record`` at commit a5b5e31.

Runs E1 to E13 are the ECO of release 1.1 on R17's final database, recorded
in "Release 1.1, functional ECO on the 1.0 block". Their WNS is the flow's
own final figure, and only that was kept for E1 to E12. The second E13 row
gives the full sign-off run of the ECO configuration at commit ff63e90. The
incremental global route's overflow was not recorded for the ECO runs.

Runs N1 to N4 and K1 to K6 are the ECOs of release 1.3 on the final
databases of E13 and G2, recorded in "Release 1.3, exact staging FIFO
room". Their WNS is the flow's own final figure at SS (router extraction
for N, OpenROAD extraction for K) and their hold the final report's at FF.
The sign-off rows give full runs with ``--record`` in the working
checkout. The placed cell counts of N4 and K5/K6 are their starts' less the
removed cells plus the added ones (159 and 418 on E13, 253 and 663 on G2).
The release run of commit 1989e62 rebuilt N4 and K6 with the same final
DEFs and passed both with the same figures (section 7 of that record).

Runs L1 to L3 and H1 to H3 are the layouts of release 1.4 at 1.41 and
1.6 GHz, laid out anew from the mended RTL, recorded in "Release 1.4, five
interface faults". L1 and H1 took the first form of the mend, L3 and H3 the
form with RV-1's fix (commit b4d441d). L1's and H1's figures come from
partial sign-off runs of the layout and timing checks, L2's from one of
routing, slack and equivalence, and L3's and H3's from full runs with
``--record`` in the working checkout. The DRC column counts the router's
markers, and overflow the global router's tracks. H2, the grade with the
reroute moved into the common hook, gave the same final DEF as H1 and has
no row.

Runs L4 and H4 to H6 are the layouts of release 1.5, laid out anew from
the mended RTL, recorded in "Release 1.5, replay mark held across a
failure". L4's, H4's and H6's figures come from full sign-off runs with
``--record`` in the working checkout. H4 failed the drop on VSS (3.05%),
which the grade's denser core M5 straps of H5 and H6 mend. H5 stopped in
the route hook, whose extraction refused a short among the router's six
markers, and H6 is H5 routed again with the markers rerouted before the
extraction.

==================
Norwood-PME runs
==================

.. sectnum::

Runs
====

Every run of the flow, the sign-off or the bench that decided something is
listed in the following table, and each run's name links to its record.
Timing figures are the worst setup slack at SS in picoseconds and the worst
hold slack over SS and FF. They come from the flow's own timer at the last
stage the run reached, or from the sign-off where its slack check ran (R5, R8,
R14 to R17, R20 to R22, R24 to R28, R32, R34, R35, R37, R39 to R44). R19's figures are those of its last
trial, E7. From R28 on, timing is at the 5200 grade (mclk 769.23 ps) unless a
record says otherwise, and R32's area leaves the spare cells out. R36 and
R37 route only the nets that a metal-only change touches, so they have no
global route overflow, and R36's mapping was not committed. From R38 on,
runs of the derivative ``norwood_pme_m64`` are at the 4800 grade (mclk
833.33 ps); R38's figures are those of its last placement, P9. The base
part rows of R42 and R43 are their sign-offs at the 5200 grade, and R44's
base part row its sign-off at the 4800 grade.
Area is standard-cell area without fill and taps. A run that built no layout
gives n/a in the layout columns.

======================  ================================  ========  =============  ========  ========  ========  ========  =========  ==========
Run                     What                              Commit    Stage reached  WNS       TNS       Hold      Overflow  DRC count  Area (um2)
======================  ================================  ========  =============  ========  ========  ========  ========  =========  ==========
`R1 <R1.rst>`_          First full synthesis, 32 slots    2e783db   synthesis      met       0         n/a       n/a       n/a        n/a
`R2 <R2.rst>`_          First placement                   05eff05   placement      -13.5     -189.8    -9.0      n/a       n/a        9,180
`R3 <R3.rst>`_          Second placement to GDS           ca3d9d7   final          +0.3      0         +12.8     0         0          19,213
`R4 <R4.rst>`_          Early sign-off on R3's placement  8709127   placement      n/a       n/a       n/a       n/a       n/a        n/a
`R5 <R5.rst>`_          First whole sign-off of R3        d973707   sign-off       +8.5      0         -10.7     n/a       689        10,163
`R6 <R6.rst>`_          Grid rebuilt for IR drop          00a560f   sign-off       n/a       n/a       n/a       0         n/a        n/a
`R7 <R7.rst>`_          Grid with M7 straps               0b044aa   final          -17.7     -235.2    +21.2     0         0          n/a
`R8 <R8.rst>`_          Repair on the global routes       2efeff9   sign-off       +3.4      0         -88.8     0         0          10,507
`R9 <R9.rst>`_          Clock-structure trial builds      3f8d4c5   final          0.0       0         met       0         0          n/a
`R10 <R10.rst>`_        Grid trial for static IR drop     9fc8000   sign-off       +2.5      0         +21.2     0         0          n/a
`R11 <R11.rst>`_        Hold-cell report by cause         a999d03   report         n/a       n/a       n/a       n/a       n/a        n/a
`R12 <R12.rst>`_        Bench clock-phase race            6080f10   bench          n/a       n/a       n/a       n/a       n/a        n/a
`R13 <R13.rst>`_        First layout of the final RTL     a2ea7ce   sign-off       +16.3     0         +10.5     0         0          n/a
`R14 <R14.rst>`_        Final layout of the closure work  9f7a540   sign-off       +17.2     0         +13.3     0         0          10,325
`R15 <R15.rst>`_        Whole sign-off of R14             9f7a540   sign-off       +17.2     0         +13.3     0         0          10,325
`R16 <R16.rst>`_        Clean-checkout make signoff       6847d45   sign-off       +17.2     0         +13.3     0         0          10,325
`R17 <R17.rst>`_        Release run of release 1.0        6847d45   sign-off       +17.2     0         +13.3     0         0          10,325
`R18 <R18.rst>`_        Hold over-repair of R14 read      9ff67ba   report         n/a       n/a       n/a       n/a       n/a        n/a
`R19 <R19.rst>`_        Trial layouts E1 to E7            ec6eb01   final          +2.6      0         +8.2      0         n/a        10,259
`R20 <R20.rst>`_        Layout of release 1.1             4920448   sign-off       +10.0     0         +0.1      0         0          10,240
`R21 <R21.rst>`_        Clean make signoff of 1.1         219789f   sign-off       +10.0     0         +0.1      0         0          10,240
`R22 <R22.rst>`_        Release run of release 1.1        ad2d2be   sign-off       +10.0     0         +0.1      0         0          10,240
`R23 <R23.rst>`_        Layout of ECO 1 (release 1.2)     ce88abb   final          +8.0      0         +8.2      0         0          10,322
`R24 <R24.rst>`_        Sign-off of rebuilt release 1.1   2e6fa36   sign-off       +10.0     0         +0.1      0         0          10,240
`R25 <R25.rst>`_        Whole sign-off of ECO 1           2e6fa36   sign-off       +15.1     0         +1.2      0         0          10,322
`R26 <R26.rst>`_        Release run of release 1.2        33c12df   sign-off       +15.1     0         +1.2      0         0          10,322
`R27 <R27.rst>`_        Clean make signoff of 1.2         457e3af   sign-off       +15.1     0         +1.2      0         0          10,322
`R28 <R28.rst>`_        First layout at 1.3 GHz           6081536   sign-off       +5.7      0         +4.1      0         n/a        n/a
`R29 <R29.rst>`_        RTL attempt at 769 ps             bbb0091   final          +30.1     0         -8.2      0         n/a        n/a
`R30 <R30.rst>`_        Placement attempt at 769 ps       b0aef5c   final          +17.5     0         +8.1      0         n/a        n/a
`R31 <R31.rst>`_        Tree, slew and boundary fixes     2769165   final          +10.2     0         +0.8      0         n/a        n/a
`R32 <R32.rst>`_        Layout of release 2.0             9963d31   sign-off       +24.4     0         +0.5      0         0          10,895
`R33 <R33.rst>`_        Hold cells no corner needs        2ec4b3b   analysis       n/a       n/a       n/a       n/a       n/a        n/a
`R34 <R34.rst>`_        Clean make signoff of 2.0         694c4dd   sign-off       +24.4     0         +0.5      0         0          10,895
`R35 <R35.rst>`_        Release runs of release 2.0       1609a37   sign-off       +24.4     0         +0.5      0         0          10,895
`R36 <R36.rst>`_        Release 2.1, loss-free mapping    n/a       final          -736.2    -21206.6  +8.1      n/a       0          10,895
`R37 <R37.rst>`_        Release 2.1 on 20 spares          9a3dda3   sign-off       +24.4     0         +0.5      n/a       0          10,895
`R38 <R38.rst>`_        Derivative placements P1 to P9    6fe274f   placement      -11.6     -34.0     +5.3      n/a       n/a        n/a
`R39 <R39.rst>`_        Derivative first full pass        0124fb6   sign-off       +35.4     0         +2.6      0         0          13,283
`R40 <R40.rst>`_        Derivative second pass, sign-off  2fafccd   sign-off       +43.0     0         +2.7      0         0          13,307
`R41 <R41.rst>`_        Derivative third pass, sign-off   35cb207   sign-off       +20.7     0         +4.8      0         0          13,212
`R42 <R42.rst>`_        Mended sources, base part         ae30f02   sign-off       +22.5     0         +5.5      0         0          10,945
`R42 <R42.rst>`_        Mended sources, derivative        8bfcbc0   sign-off       +27.3     0         +7.0      0         0          13,051
`R43 <R43.rst>`_        TABLE_BASE clear, base part       bae0365   sign-off       +9.2      0         +4.0      0         0          10,895
`R43 <R43.rst>`_        TABLE_BASE clear, derivative      bae0365   sign-off       +13.2     0         +6.9      0         0          13,104
`R44 <R44.rst>`_        Derivative grid and leaf split    8507766   sign-off       +13.7     0         +7.6      0         0          13,118
`R44 <R44.rst>`_        Base part on the fixed bench      0d10d2f   sign-off       +73.3     0         +4.0      0         0          10,895
======================  ================================  ========  =============  ========  ========  ========  ========  =========  ==========

Other records
=============

One record covers a check rather than a run.

- `Antenna check <antenna.rst>`_

Runs
====

Each run that decided something has a record beside this table. Setup slack is
at the slow corner and hold slack at the fast one, the worst of both modes.
From run 17 on, setup is at the fast grade's 6.5104 ns. Runs 32 to 36
are of the column outline, runs 37 and 38 of the deep-bank derivative, whose
area and cells count its eight macros' layout alike, runs 39 to 44 of the
three products with release 2.3's RTL, run 45 of the three with release
2.4's, and run 46 of the three with release 2.5's constraints and flow.
Figures marked (s) are sign-off's slack group, the others the flow's own.
Runs 3 to 6 used the flow of the uncommitted working tree of 2026-12-22 at
8 threads, and their letters name the layouts that the records compare. Area
counts standard cells and macros, and cells leave out fill and the ten macros.

===== ======================== ============== =========== ===== ========== ========= ===== ============ ========
run   record                   stage reached  setup WNS   TNS   hold WNS   overflow  DRC   area (um2)   cells
===== ======================== ============== =========== ===== ========== ========= ===== ============ ========
1     r01-lane-count           placement      +0.84 ns    0     not read   not run   n/a   50.4 %       36,827
2     r02-trial-placement      placement      +0.84 ns    0     not        3 gcells  n/a   50.4 %       36,827
                                                                repaired
3     r03-clock-tree-bound     clock tree     +0.63 to    0     not        not run   n/a   not counted  not
                               (three trials) +0.68 ns          repaired                                  counted
4 A   r04-first-route          hand-off views +0.730 (s)  0     +0.040 (s) 0         0     1,437,623    39,274
4 B   r04-first-route          hand-off views +0.815 (s)  0     +0.036 (s) 0         0     1,437,309    not
                                                                                                          counted
4 C   r04-first-route          hand-off views +0.771      0     +0.036     0         0     1,437,115    38,984
5 D   r05-unit-clock-gates     routing        +0.815      0     +0.024     0         0     1,438,551    not
                                                                                                          counted
6 E   r06-final-layout         hand-off views +0.675 (s)  0     +0.044 (s) 0         0     1,436,890    39,226
6 F   r06-final-layout         hand-off views +0.737      0     +0.038     0         0     not counted  not
                                                                                                          counted
6 G   r06-final-layout         hand-off views +0.741 (s)  0     +0.046 (s) 0         0     1,440,135    39,322
7     r07-routed-checks        own checks     +0.742      0     +0.046     0         0     1,440,135    39,322
8 I   r08-eco-wide             ECO, views     +0.084 (s)  0     +0.046 (s) 0         0     1,441,414    39,428
8 M   r08-eco-wide             ECO, views     +0.618 (s)  0     +0.046 (s) 0         0     1,441,472    39,433
9     r09-clean-signoff        both signed    +0.741 /    0     +0.046 (s) 0         0     as runs 7    as runs 7
                               off            +0.618 (s)                                   and 8 M      and 8 M
10    r10-macro-gaps           base signed    +0.731 (s)  0     +0.046 (s) 0         0     1,441,236    39,348
                               off
10    r10-macro-gaps           ECO signed off +0.731 (s)  0     +0.046 (s) 0         0     not counted  39,458
11    r11-outline-53           base signed    +0.742 (s)  0     +0.109 (s) 0         0     1,448,466    40,270
                               off
11    r11-outline-53           ECO signed off +0.562 (s)  0     +0.109 (s) 0         0     1,449,794    40,380
12    r12-release-1.0          release, both  +0.742 /    0     +0.109 (s) 0         0     as run 11    as run 11
                               signed off     +0.562 (s)
13 a  r13-recovery-trials      hand-off views +0.714      0     +0.111     not read  0     not counted  38,960
13 d  r13-recovery-trials      hand-off views +0.732      0     +0.047     not read  0     not counted  37,949
13 f  r13-recovery-trials      hand-off views +0.774      0     +0.052     not read  0     not counted  38,141
13 g  r13-recovery-trials      ECO, views     +0.815      0     +0.066     not read  0     1,432,162    38,132
13 h  r13-recovery-trials      hand-off views +0.519      0     +0.058     not read  0     not counted  38,805
13 j  r13-recovery-trials      hand-off views +0.820      0     +0.059     not read  0     1,435,823    38,432
13 k  r13-recovery-trials      ECO, views     +0.629      0     +0.034     not read  0     1,430,164    37,774
14    r14-release-1.1          base signed    +0.534 (s)  0     +0.013 (s) 0         0     1,430,165    37,774
                               off
14    r14-release-1.1          ECO signed off +0.375 (s)  0     +0.013 (s) 0         0     1,431,516    37,884
14    r14-release-1.1          release, both  +0.534 /    0     +0.013 (s) 0         0     as run 14    as run 14
                               signed off     +0.375 (s)
15    r15-metal-only-trial     base, partial  +0.852 (s)  0     +0.032 (s) 0         not   1,442,904    38,682
                               sign-off                                              run
15    r15-metal-only-trial     ECO, partial   +0.623 (s)  0     +0.032 (s) 0         not   as run 15    38,682
                               sign-off                                              run   base
16    r16-release-1.2          base signed    +0.588 (s)  0     +0.027 (s) 0         0     1,440,432    38,772
                               off
16    r16-release-1.2          ECO signed off +0.588 (s)  0     +0.027 (s) 0         0     1,440,432    38,772
17    r17-fast-grade-on-1.2    timing only    -0.135 (s)  -0.37 +0.027 (s) not read  n/a   as run 16    38,772
18    r18-fast-placement       clock tree     +0.378 pl.  0     +0.032     not run   n/a   1,443,605    not
                               (density 0.5)  -0.164 cts                                                  counted
19    r19-fast-droop           hand-off views +0.167      0     +0.033     0         0     1,451,796    not
                                                                                                          counted
20    r19-fast-droop           hand-off views +0.274      0     +0.038     0         0     1,447,098    not
                                                                                                          counted
21    r19-fast-droop           hand-off views +0.048      0     +0.031     0         0     1,455,116    not
                                                                                                          counted
21b   r19-fast-droop           hand-off views +0.038      0     +0.033     0         0     1,455,372    not
                                                                                                          counted
22    r19-fast-droop           hand-off views +0.207      0     +0.038     0         0     1,458,422    not
                                                                                                          counted
23    r19-fast-droop           base signed    +0.240 (s)  0     +0.025 (s) 0         0     1,451,512    40,015
                               off, 2 grades
24    r24-release-2.0          ECO trial      +0.090,     0     +0.040     0         0     1,452,405    not
                                              ECO -1.535                                                  counted
25    r24-release-2.0          ECO trial      +0.126,     0     +0.043     0         0     not read     not
                                              ECO -0.086                                                  counted
26    r24-release-2.0          four configs   +0.051 (s)  0     +0.021 (s) 0         0     1,450,230    39,873
                               signed off
27    r27-release-2.0-closing  SPEF (open net not read    n/a   not read   0         0     not read     not
                               in the DEF)                                                                counted
28    r27-release-2.0-closing  base signed    +0.047 (s)  0     +0.045 (s) 0         0     1,460,249    41,033
                               off, 2 grades
29    r27-release-2.0-closing  3 of 4 configs +0.113 (s), 0     +0.044 (s) 0         0     1,455,289    40,367
                               signed off     ECO -0.101
30    r27-release-2.0-closing  four configs   +0.091 (s)  0     +0.041 (s) 0         0     1,455,857    40,456
                               signed off
31    r31-clock-gate-copies    four configs   +0.159 (s)  0     +0.036 (s) 0         0     1,454,321    40,483
                               signed off
32 A  r32-column-floorplan     global route   +0.009      0     not read   stopped   n/a   not counted  not
                                              (placed)                                                  counted
32 B  r32-column-floorplan     sign-off, two  -0.153 (s)  -0.94 +0.049 (s) 0         0     1,457,395    40,395
                               configs
33    r32-column-floorplan     sign-off       -0.087 (s)  -0.11 +0.062 (s) 0         0     not counted  not
                               slack, power                                                             counted
34    r32-column-floorplan     sign-off       +0.104 (s)  0     +0.044 (s) 0         0     not counted  not
                               slack, power                                                             counted
35    r36-column-release-2.1   sign-off       +0.043 (s)  0     +0.050 (s) 0         0     not counted  not
                               slack, power                                                             counted
36    r36-column-release-2.1   four column    +0.131 (s)  0     +0.054 (s) 0         0     1,449,410    39,660
                               configs signed
                               off
37    r37-deep-derivative      two deep       +0.215 (s)  0     +0.042 (s) 0         0     1,387,189    40,565
                               configs signed
                               off, clock
                               skew 0.621 ns
38    r37-deep-derivative      four deep      +0.184 (s)  0     +0.062 (s) 0         0     1,385,230    40,398
                               configs signed
                               off
39    r39-rtl-mends            own checks and +0.028 (s)  0     +0.040 (s) 0         0     not counted  not
                               trial sign-off                                                           counted
                               (column)
39    r39-rtl-mends            trial sign-off -0.085 (s)  -1.1  not read   0         0     not counted  not
                               (derivative)                                                             counted
40    r39-rtl-mends            trial sign-off +0.082 (s)  0     +0.047 (s) 0         0     not counted  not
                               (derivative)                                                             counted
41    r39-rtl-mends            trial sign-off -0.042 (s)  -0.39 +0.036 (s) 0         0     not counted  not
                               (column)                                                                 counted
43    r39-rtl-mends            four column    +0.036 (s)  0     +0.058 (s) 0         0     1,452,888    39,701
                               configs signed
                               off
43    r39-rtl-mends            four deep      +0.104 (s)  0     +0.050 (s) 0         0     1,389,951    40,630
                               configs signed
                               off
44    r39-rtl-mends            four base      +0.234 (s)  0     +0.033 (s) 0         0     1,451,201    39,862
                               configs signed
                               off
45    r45-first-frame-decision four base      +0.167 (s)  0     +0.071 (s) 0         0     1,449,510    39,397
                               configs signed
                               off
45    r45-first-frame-decision four column    +0.097 (s)  0     +0.058 (s) 0         0     1,456,814    40,336
                               configs signed
                               off
45    r45-first-frame-decision four deep      +0.104 (s)  0     +0.070 (s) 0         0     1,391,896    40,887
                               configs signed
                               off
46    r46-hold-uncertainty-    four base      +0.263 (s)  0     +0.068 (s) 0         0     1,450,141    39,410
      sram-buffers             configs signed
                               off
46    r46-hold-uncertainty-    four column    +0.097 (s)  0     +0.058 (s) 0         0     1,456,814    40,336
      sram-buffers             configs signed
                               off
46    r46-hold-uncertainty-    four deep      +0.128 (s)  0     +0.067 (s) 0         0     1,391,798    40,858
      sram-buffers             configs signed
                               off
===== ======================== ============== =========== ===== ========== ========= ===== ============ ========

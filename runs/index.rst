.. ----------------------------------------------------------------------
.. index.rst    Table of implementation runs
.. ----------------------------------------------------------------------

====
Runs
====

Each run that decided something has a record in this folder. Slack is at the
SS corner with 5% OCV derates and 30 ps setup uncertainty on core_clk, ideal
clocks and placement parasitics unless the record says otherwise. Area is the
standard-cell area without taps (marked * where taps are in). Figures not
measured in a run are left blank. Global-route figures are the flow's own,
with both clock trees propagated and global-route parasitics. Router faults
are the detailed router's count after the pass named, where the route was
stopped. Rows reaching sign-off give sign-off's figures on the extracted
final database, and its area is sign-off's cell area.

====  =======  =============  ========  ========  =====  ========  ===============  ===  ========  =================
Run   Commit   Stage reached  WNS (ps)  TNS (ps)  Hold   Overflow  Router faults    DRC  Area um2  Cells (no taps)
====  =======  =============  ========  ========  =====  ========  ===============  ===  ========  =================
r01   5713e43  synthesis                                                                 13,020    102,414 (8 lanes)
r02   e3203c8  detail place   -118      -5,649                                           13,650    95,550 (6 lanes)
r03   d604172  detail place   +48       0                                                13,667    95,557 (6 lanes)
r04   d604172  clock tree     +1.5      0         -71.7                                            116,835 (6 lanes)
r05   d604172  global route   -0.4      -0.4      +3.4   0         47,650 (pass 0)       16,247 *  124,276 (6 lanes)
r06   b94c8ba  global route   +0.1      0         +12.1  0                               15,697 *  116,673 (6 lanes)
r07   6417def  global route   +0.2      0         +6.0   0         5,750 (pass 2)        14,691 *  102,810 (6 lanes)
r07g  0233f7d  grid deck                                                            0
r08   eb09a47  global route   +2.5      0         +6.0   0         35,789 (pass 0)       14,725 *  103,061 (6 lanes)
r09   1a238ef  sign-off       +24.1     0         -2.6   0         4,118 (pass 2)   113  14,552    102,478 (6 lanes)
r10   157aba8  sign-off       +26.7               -6.2   0         126 (pass 3)     8
r11   137a486  sign-off       +29.4     0         +3.4   0         0 (pass 7)       0    14,620    103,305 (6 lanes)
r12   83933cd  views          +29.4     0         +3.4   0         0 (pass 7)       0    14,620    103,305 (6 lanes)
r13   141ecf7  eco route                                           1,266 (pass 2)
r14   acee53d  sign-off       +29.4     0         +3.4   0         0 (pass 7)       0    14,620    103,305 (6 lanes)
r15   e911065  sign-off       +11.2     0         -0.6   0         0 (pass 7)       0    14,722    104,803 (6 lanes)
r16   e911065  synthesis                                                                 12,426    95,676 (6 lanes)
r17   5ced135  stopped
r18   87820e8  sign-off       +18.2     0         +3.5   0         0 (pass 6)       0    14,732    104,871 (6 lanes)
r19   70d3da5  sign-off       +9.6      0         +6.7   0         0 (pass 6)       0    12,773    86,982 (6 lanes)
r20   e864a44  sign-off       -10.9     -10.9     -1.3   0         0 (pass 6)       0    12,741    86,760 (6 lanes)
r21   1561c72  sign-off       +9.1      0         +4.4   0         0 (pass 6)       0    12,741    86,760 (6 lanes)
r22   b536a5a  power, drop
r23   086106c  sign-off       +11.8     0         -4.0   0         0 (pass 7)       0    12,921    88,394 (6 lanes)
r24   0b34883  sign-off       +4.5      0         +4.6   0         0 (pass 5)       0    12,987    89,201 (6 lanes)
r24e  035e7df  eco sign-off   +4.5      0         +4.6             0 (pass 4)       0    12,987    89,201 (6 lanes)
r25   6b1b46c  sign-off       +4.5      0         +4.6   0         0 (pass 5)       0    12,987    89,201 (6 lanes)
r25e  6b1b46c  eco sign-off   +4.5      0         +4.6             0 (pass 4)       0    12,987    89,201 (6 lanes)
r26   6b1b46c  clock tree     +3.3      0         +5.9                                             (r24 placement)
r27   2111cbd  slack, clocks  +16.6     0         +1.2   0         0 (pass 6)                      (r24 placement)
r28   613e872  sign-off       +12.8     0         +4.9   0         0 (pass 5)       0    12,978    89,135 (6 lanes)
r28e  a9a60fc  eco sign-off   +12.8     0         +4.9             0 (pass 2)       0    12,978    89,135 (6 lanes)
r29a  fa83c07  final (flow)   +11.1               +2.5   0         0 (pass 7)                                          (not the released base)
r29b  fa83c07  final (flow)   +12.8               +4.9   0         0 (pass 5)                                          (the released base)
r30   45b1340  sign-off       +12.8     0         +4.9   0         0 (pass 5)       0    12,978    89,135 (6 lanes)
r30e  45b1340  eco sign-off   +12.8     0         +4.9             0 (pass 2)       0    12,978    89,135 (6 lanes)
====  =======  =============  ========  ========  =====  ========  ===============  ===  ========  =================

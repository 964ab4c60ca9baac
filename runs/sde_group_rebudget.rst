sde_group port rebudget
=======================

The partition's port budgets were set from estimates before either level
had a layout. This run measures each port group's outside part in all four
contexts from the first flat run with extracted parasitics of both levels,
and sets each budget once (``make rebudget``, at 199be93).

Inputs: the top's routed netlist and SPEF from run top-route-7 (``runs/sde_top_route.rst``)
(``6_final.v``, ``6_final.spef``), the partition's ECO netlist and SPEF
(group-eco-4), ``constraints/sde_top.func.sdc`` for the flat design and
``constraints/sde_group.func.sdc`` for the partition alone, mode func,
OpenSTA 3.1.0, one session for each corner. The top's SPEF comes from the
flow's own extraction, so the figures are not sign-off figures.

Method
------

For each port group, the partition alone gives its slack against the
budget, and the flat design gives the slack of the same boundary paths
through each instance. For setup, the outside part is

    outside = budget + partition slack - flat slack

and the top keeps ``budget - outside``. The new max budget is the largest
outside part over the four contexts plus half of the smallest flat slack,
rounded to 0.05 ns, so that both sides keep the same margin in the worst
context. Min budgets stay at 0.0 wherever the flat hold passes in every
context at both corners, which it does for every group.

Results
-------

Worst over the four contexts, setup and recovery at the slow corner:

==========  ===  ==========  =======  =============  ============  =====
port group  dir  budget      outside  top            partition     flat
                 (ns)        (ns)     (ns)           (ns)          (ns)
==========  ===  ==========  =======  =============  ============  =====
write       in   4.00, 3.75  1.776    2.224, 1.974   1.770, 2.020  3.994
credit      out  4.00, 4.25  1.493    2.507, 2.757   2.992, 2.742  5.499
sequencer   in   4.00, 4.50  2.959    1.041, 1.541   2.080, 1.580  3.121
config_in   in   4.00, 3.95  1.793    2.207, 2.157   2.147, 2.197  4.354
config_out  out  4.00, 4.85  2.385    1.615, 2.465   3.323, 2.473  4.938
status      out  4.00, 4.10  1.394    2.606, 2.706   2.791, 2.691  5.397
channel     out  3.70, 5.70  3.963    -0.263, 1.737  3.722, 1.722  3.459
scan_in     in   4.00, 5.50  4.382    -0.382, 1.118  2.634, 1.134  2.252
scan_out    out  4.00, 5.50  4.054    -0.054, 1.446  2.845, 1.345  2.791
control     in   4.00, 3.80  2.231    1.769, 1.569   1.365, 1.565  3.134
==========  ===  ==========  =======  =============  ============  =====

Each pair is before and after. The partition's figures after the change
are its present layout against the new budget; the partition is
implemented again with them. ``scan_in`` and ``scan_out`` share one budget
in the SDC, so both take 5.50 ns (``scan_out`` alone asked for 5.45).

Hold, worst over the four contexts:

============  ===========  ===========  ===========  ===========
port group    flat, slow   flat, fast   top, fast    partition,
              (ns)         (ns)         (ns)         fast (ns)
============  ===========  ===========  ===========  ===========
write         0.739        0.246        0.081        0.165
credit        0.689        0.176        0.028        0.148
sequencer     0.962        0.389        0.164        0.225
config_in     0.823        0.317        0.081        0.236
config_out    0.643        0.189        0.034        0.155
status        0.694        0.210        0.055        0.155
channel       0.373        0.095        -0.008       0.103
scan_in       0.212        0.011        -0.102       0.113
scan_out      0.921        0.331        -0.008       0.339
control       2.174        0.827        0.375        0.452
============  ===========  ===========  ===========  ===========

Every flat hold passes, so every min budget stays at 0.0. For ``channel``,
``scan_in`` and ``scan_out`` the top's own share is negative and the
partition's margin covers it. ``scan_in`` has 0.011 ns left at SW, so the
partition implemented again must keep at least 0.11 ns of hold on its scan
inputs at the fast corner. This margin is not in the SDC.

Findings
--------

* The estimates were far off for three groups. The sequencer's outside part
  is 2.7 to 3.0 ns, not 0.55, because the broadcast to four groups is
  buffered across the hub. The channels of NE and SE need 3.94 and 3.96 ns
  against 3.70, and the scan pins of every group take the top's scan port
  budget of 4.0 ns plus the wire, so the top's share was negative there.
* The group hold miss of global route (``ch_shift``, -0.104 ns) does not
  appear on extracted parasitics: the channel outputs hold by 0.095 ns at
  NW, fast corner.
* The flat run fails setup inside the top's hub at the slow corner, by
  -0.556 ns over 326 endpoints (``u_header_store.order_pointer[1]`` to
  ``u_router.u_order.single[11]``, and ``u_header_store.word_bank`` to
  ``fifo_total``). No boundary path is among them.

Full table
----------

Generated by ``make rebudget`` (``scripts/rebudget.py``).

==========  ===  ========  ======  =======  ======  =======  ======  =========  =====  ==========  =======  =============
port group  dir  check     corner  context  budget  outside  top     partition  flat   new budget  top new  partition new
==========  ===  ========  ======  =======  ======  =======  ======  =========  =====  ==========  =======  =============
write       in   setup     slow    NW       4.00    0.757    3.243   1.770      5.013  3.75        2.993    2.020
write       in   setup     slow    NE       4.00    0.751    3.249   1.770      5.019  3.75        2.999    2.020
write       in   setup     slow    SW       4.00    1.776    2.224   1.770      3.994  3.75        1.974    2.020
write       in   setup     slow    SE       4.00    1.076    2.924   1.770      4.694  3.75        2.674    2.020
write       in   hold      slow    NW       0.00    0.246    0.246   0.502      0.748  0.00        0.246    0.502
write       in   hold      slow    NE       0.00    0.276    0.276   0.502      0.778  0.00        0.276    0.502
write       in   hold      slow    SW       0.00    0.237    0.237   0.502      0.739  0.00        0.237    0.502
write       in   hold      slow    SE       0.00    0.271    0.271   0.502      0.773  0.00        0.271    0.502
write       in   hold      fast    NW       0.00    0.118    0.118   0.165      0.283  0.00        0.118    0.165
write       in   hold      fast    NE       0.00    0.081    0.081   0.165      0.246  0.00        0.081    0.165
write       in   hold      fast    SW       0.00    0.114    0.114   0.165      0.279  0.00        0.114    0.165
write       in   hold      fast    SE       0.00    0.085    0.085   0.165      0.250  0.00        0.085    0.165
credit      out  setup     slow    NW       4.00    1.159    2.841   2.992      5.833  4.25        3.091    2.742
credit      out  setup     slow    NE       4.00    1.114    2.886   2.992      5.878  4.25        3.136    2.742
credit      out  setup     slow    SW       4.00    1.493    2.507   2.992      5.499  4.25        2.757    2.742
credit      out  setup     slow    SE       4.00    1.400    2.600   2.992      5.592  4.25        2.850    2.742
credit      out  hold      slow    NW       0.00    0.243    0.243   0.466      0.709  0.00        0.243    0.466
credit      out  hold      slow    NE       0.00    0.279    0.279   0.466      0.745  0.00        0.279    0.466
credit      out  hold      slow    SW       0.00    0.590    0.590   0.466      1.056  0.00        0.590    0.466
credit      out  hold      slow    SE       0.00    0.223    0.223   0.466      0.689  0.00        0.223    0.466
credit      out  hold      fast    NW       0.00    0.028    0.028   0.148      0.176  0.00        0.028    0.148
credit      out  hold      fast    NE       0.00    0.104    0.104   0.148      0.252  0.00        0.104    0.148
credit      out  hold      fast    SW       0.00    0.177    0.177   0.148      0.325  0.00        0.177    0.148
credit      out  hold      fast    SE       0.00    0.065    0.065   0.148      0.213  0.00        0.065    0.148
sequencer   in   setup     slow    NW       4.00    2.661    1.339   2.080      3.419  4.50        1.839    1.580
sequencer   in   setup     slow    NE       4.00    2.959    1.041   2.080      3.121  4.50        1.541    1.580
sequencer   in   setup     slow    SW       4.00    2.735    1.265   2.080      3.345  4.50        1.765    1.580
sequencer   in   setup     slow    SE       4.00    2.906    1.094   2.080      3.174  4.50        1.594    1.580
sequencer   in   hold      slow    NW       0.00    0.361    0.361   0.601      0.962  0.00        0.361    0.601
sequencer   in   hold      slow    NE       0.00    0.940    0.940   0.601      1.541  0.00        0.940    0.601
sequencer   in   hold      slow    SW       0.00    1.012    1.012   0.601      1.613  0.00        1.012    0.601
sequencer   in   hold      slow    SE       0.00    1.002    1.002   0.601      1.603  0.00        1.002    0.601
sequencer   in   hold      fast    NW       0.00    0.164    0.164   0.225      0.389  0.00        0.164    0.225
sequencer   in   hold      fast    NE       0.00    0.368    0.368   0.225      0.593  0.00        0.368    0.225
sequencer   in   hold      fast    SW       0.00    0.397    0.397   0.225      0.622  0.00        0.397    0.225
sequencer   in   hold      fast    SE       0.00    0.372    0.372   0.225      0.597  0.00        0.372    0.225
config_in   in   setup     slow    NW       4.00    0.779    3.221   2.147      5.368  3.95        3.171    2.197
config_in   in   setup     slow    NE       4.00    0.879    3.121   2.147      5.268  3.95        3.071    2.197
config_in   in   setup     slow    SW       4.00    1.738    2.262   2.147      4.409  3.95        2.212    2.197
config_in   in   setup     slow    SE       4.00    1.793    2.207   2.147      4.354  3.95        2.157    2.197
config_in   in   hold      slow    NW       0.00    0.205    0.205   0.618      0.823  0.00        0.205    0.618
config_in   in   hold      slow    NE       0.00    0.270    0.270   0.618      0.888  0.00        0.270    0.618
config_in   in   hold      slow    SW       0.00    0.264    0.264   0.618      0.882  0.00        0.264    0.618
config_in   in   hold      slow    SE       0.00    0.332    0.332   0.618      0.950  0.00        0.332    0.618
config_in   in   hold      fast    NW       0.00    0.110    0.110   0.236      0.346  0.00        0.110    0.236
config_in   in   hold      fast    NE       0.00    0.081    0.081   0.236      0.317  0.00        0.081    0.236
config_in   in   hold      fast    SW       0.00    0.143    0.143   0.236      0.379  0.00        0.143    0.236
config_in   in   hold      fast    SE       0.00    0.135    0.135   0.236      0.371  0.00        0.135    0.236
config_out  out  setup     slow    NW       4.00    1.590    2.410   3.323      5.733  4.85        3.260    2.473
config_out  out  setup     slow    NE       4.00    1.428    2.572   3.323      5.895  4.85        3.422    2.473
config_out  out  setup     slow    SW       4.00    2.385    1.615   3.323      4.938  4.85        2.465    2.473
config_out  out  setup     slow    SE       4.00    1.342    2.658   3.323      5.981  4.85        3.508    2.473
config_out  out  hold      slow    NW       0.00    0.353    0.353   0.507      0.860  0.00        0.353    0.507
config_out  out  hold      slow    NE       0.00    0.268    0.268   0.507      0.775  0.00        0.268    0.507
config_out  out  hold      slow    SW       0.00    0.261    0.261   0.507      0.768  0.00        0.261    0.507
config_out  out  hold      slow    SE       0.00    0.136    0.136   0.507      0.643  0.00        0.136    0.507
config_out  out  hold      fast    NW       0.00    0.101    0.101   0.155      0.256  0.00        0.101    0.155
config_out  out  hold      fast    NE       0.00    0.067    0.067   0.155      0.222  0.00        0.067    0.155
config_out  out  hold      fast    SW       0.00    0.046    0.046   0.155      0.201  0.00        0.046    0.155
config_out  out  hold      fast    SE       0.00    0.034    0.034   0.155      0.189  0.00        0.034    0.155
status      out  setup     slow    NW       4.00    1.219    2.781   2.791      5.572  4.10        2.881    2.691
status      out  setup     slow    NE       4.00    1.360    2.640   2.791      5.431  4.10        2.740    2.691
status      out  setup     slow    SW       4.00    1.394    2.606   2.791      5.397  4.10        2.706    2.691
status      out  setup     slow    SE       4.00    1.384    2.616   2.791      5.407  4.10        2.716    2.691
status      out  hold      slow    NW       0.00    0.450    0.450   0.488      0.938  0.00        0.450    0.488
status      out  hold      slow    NE       0.00    0.370    0.370   0.488      0.858  0.00        0.370    0.488
status      out  hold      slow    SW       0.00    0.387    0.387   0.488      0.875  0.00        0.387    0.488
status      out  hold      slow    SE       0.00    0.206    0.206   0.488      0.694  0.00        0.206    0.488
status      out  hold      fast    NW       0.00    0.122    0.122   0.155      0.277  0.00        0.122    0.155
status      out  hold      fast    NE       0.00    0.130    0.130   0.155      0.285  0.00        0.130    0.155
status      out  hold      fast    SW       0.00    0.115    0.115   0.155      0.270  0.00        0.115    0.155
status      out  hold      fast    SE       0.00    0.055    0.055   0.155      0.210  0.00        0.055    0.155
channel     out  setup     slow    NW       3.70    3.330    0.370   3.722      4.092  5.70        2.370    1.722
channel     out  setup     slow    NE       3.70    3.944    -0.244  3.722      3.478  5.70        1.756    1.722
channel     out  setup     slow    SW       3.70    3.351    0.349   3.722      4.071  5.70        2.349    1.722
channel     out  setup     slow    SE       3.70    3.963    -0.263  3.722      3.459  5.70        1.737    1.722
channel     out  hold      slow    NW       0.00    0.028    0.028   0.345      0.373  0.00        0.028    0.345
channel     out  hold      slow    NE       0.00    0.209    0.209   0.345      0.554  0.00        0.209    0.345
channel     out  hold      slow    SW       0.00    0.047    0.047   0.345      0.392  0.00        0.047    0.345
channel     out  hold      slow    SE       0.00    0.211    0.211   0.345      0.556  0.00        0.211    0.345
channel     out  hold      fast    NW       0.00    -0.008   -0.008  0.103      0.095  0.00        -0.008   0.103
channel     out  hold      fast    NE       0.00    0.124    0.124   0.103      0.227  0.00        0.124    0.103
channel     out  hold      fast    SW       0.00    0.002    0.002   0.103      0.105  0.00        0.002    0.103
channel     out  hold      fast    SE       0.00    0.125    0.125   0.103      0.228  0.00        0.125    0.103
scan_in     in   setup     slow    NW       4.00    4.196    -0.196  2.634      2.438  5.50        1.304    1.134
scan_in     in   setup     slow    NE       4.00    4.382    -0.382  2.634      2.252  5.50        1.118    1.134
scan_in     in   setup     slow    SW       4.00    4.177    -0.177  2.634      2.457  5.50        1.323    1.134
scan_in     in   setup     slow    SE       4.00    4.368    -0.368  2.634      2.266  5.50        1.132    1.134
scan_in     in   hold      slow    NW       0.00    -0.253   -0.253  0.486      0.233  0.00        -0.253   0.486
scan_in     in   hold      slow    NE       0.00    -0.047   -0.047  0.486      0.439  0.00        -0.047   0.486
scan_in     in   hold      slow    SW       0.00    -0.274   -0.274  0.486      0.212  0.00        -0.274   0.486
scan_in     in   hold      slow    SE       0.00    -0.065   -0.065  0.486      0.421  0.00        -0.065   0.486
scan_in     in   hold      fast    NW       0.00    -0.092   -0.092  0.113      0.021  0.00        -0.092   0.113
scan_in     in   hold      fast    NE       0.00    -0.044   -0.044  0.113      0.069  0.00        -0.044   0.113
scan_in     in   hold      fast    SW       0.00    -0.102   -0.102  0.113      0.011  0.00        -0.102   0.113
scan_in     in   hold      fast    SE       0.00    -0.050   -0.050  0.113      0.063  0.00        -0.050   0.113
scan_out    out  setup     slow    NW       4.00    4.030    -0.030  2.845      2.815  5.45        1.420    1.395
scan_out    out  setup     slow    NE       4.00    4.040    -0.040  2.845      2.805  5.45        1.410    1.395
scan_out    out  setup     slow    SW       4.00    4.051    -0.051  2.845      2.794  5.45        1.399    1.395
scan_out    out  setup     slow    SE       4.00    4.054    -0.054  2.845      2.791  5.45        1.396    1.395
scan_out    out  hold      slow    NW       0.00    0.027    0.027   0.894      0.921  0.00        0.027    0.894
scan_out    out  hold      slow    NE       0.00    0.030    0.030   0.894      0.924  0.00        0.030    0.894
scan_out    out  hold      slow    SW       0.00    0.046    0.046   0.894      0.940  0.00        0.046    0.894
scan_out    out  hold      slow    SE       0.00    0.048    0.048   0.894      0.942  0.00        0.048    0.894
scan_out    out  hold      fast    NW       0.00    -0.008   -0.008  0.339      0.331  0.00        -0.008   0.339
scan_out    out  hold      fast    NE       0.00    0.028    0.028   0.339      0.367  0.00        0.028    0.339
scan_out    out  hold      fast    SW       0.00    0.001    0.001   0.339      0.340  0.00        0.001    0.339
scan_out    out  hold      fast    SE       0.00    0.034    0.034   0.339      0.373  0.00        0.034    0.339
control     in   recovery  slow    NW       4.00    2.132    1.868   1.365      3.233  3.80        1.668    1.565
control     in   recovery  slow    NE       4.00    2.231    1.769   1.365      3.134  3.80        1.569    1.565
control     in   recovery  slow    SW       4.00    1.583    2.417   1.365      3.782  3.80        2.217    1.565
control     in   recovery  slow    SE       4.00    1.684    2.316   1.365      3.681  3.80        2.116    1.565
control     in   removal   slow    NW       0.00    1.516    1.516   1.159      2.675  0.00        1.516    1.159
control     in   removal   slow    NE       0.00    1.624    1.624   1.159      2.783  0.00        1.624    1.159
control     in   removal   slow    SW       0.00    1.015    1.015   1.159      2.174  0.00        1.015    1.159
control     in   removal   slow    SE       0.00    1.127    1.127   1.159      2.286  0.00        1.127    1.159
control     in   removal   fast    NW       0.00    0.552    0.552   0.452      1.004  0.00        0.552    0.452
control     in   removal   fast    NE       0.00    0.559    0.559   0.452      1.011  0.00        0.559    0.452
control     in   removal   fast    SW       0.00    0.375    0.375   0.452      0.827  0.00        0.375    0.452
control     in   removal   fast    SE       0.00    0.387    0.387   0.452      0.839  0.00        0.387    0.452
test        in   held                       4.00                                       4.00
==========  ===  ========  ======  =======  ======  =======  ======  =========  =====  ==========  =======  =============

* test: held by case analysis in mode func, no timed path; budget kept


After: the final layouts on the frozen budgets
----------------------------------------------

``make rebudget OWN_DIR=build/own-after`` ran the same measurement on the
layouts that were implemented with the frozen budgets: the partition's
group-eco-5 (``runs/sde_group_route5.rst``) and the top's top-eco-1
(``runs/sde_top_route.rst``), each with its own final netlist and the
SPEF of its flow's final report, mode func, OpenSTA 3.1.0, one session for
each corner. The budgets stay as frozen; the script's proposals in its
"new budget" column are not applied.

Worst over the four contexts (setup and recovery at the slow corner, hold
and removal at the fast corner):

==========  ===  ===========  =========  =========  ==========  ========  =========  =========
port group  dir  budget (ns)  top setup  partition  flat setup  top hold  partition  flat hold
==========  ===  ===========  =========  =========  ==========  ========  =========  =========
write       in   3.75         2.272      2.243      4.515       0.119     0.135      0.254
credit      out  4.25         2.765      2.724      5.489       0.005     0.157      0.162
sequencer   in   4.50         1.540      1.688      3.228       0.217     0.122      0.339
config_in   in   3.95         2.498      2.225      4.723       0.083     0.220      0.303
config_out  out  4.85         2.381      2.601      4.982       0.003     0.142      0.145
status      out  4.10         2.622      2.665      5.287       0.016     0.159      0.175
channel     out  5.70         1.768      1.679      3.447       0.005     0.093      0.098
scan_in     in   5.50         1.039      1.046      2.085       -0.117    0.219      0.102
scan_out    out  5.50         1.409      1.188      2.597       0.004     0.362      0.366
control     in   3.80         1.455      1.142      2.597       0.402     0.559      0.961
==========  ===  ===========  =========  =========  ==========  ========  =========  =========

Every boundary path passes flat in every context at both corners; the
least flat slack is +0.098 ns (``channel`` hold at NE, fast corner). The
top's own share of hold is negative on ``scan_in`` in all four contexts at
both corners (down to -0.319 ns at SW, slow, and -0.117 ns at SW, fast)
and on ``scan_out`` at SE, slow (-0.023 ns). The partition's margin
covers each of them. The flat run's failures are all inside the top's hub
(``flat_timing`` in ``signoff/pending``).

Every context, after (ns):

==========  ===  ========  ======  =======  ======  =======  =======  =========  ======
port group  dir  check     corner  context  budget  outside  top      partition  flat
==========  ===  ========  ======  =======  ======  =======  =======  =========  ======
write       in   setup     slow    NW       3.75    0.706    3.044    2.243      5.287
write       in   setup     slow    NE       3.75    0.788    2.962    2.243      5.205
write       in   setup     slow    SW       3.75    0.903    2.847    2.243      5.090
write       in   setup     slow    SE       3.75    1.478    2.272    2.243      4.515
write       in   hold      slow    NW       0.00    0.212    0.212    0.451      0.663
write       in   hold      slow    NE       0.00    0.314    0.314    0.451      0.765
write       in   hold      slow    SW       0.00    0.174    0.174    0.451      0.625
write       in   hold      slow    SE       0.00    0.387    0.387    0.451      0.838
write       in   hold      fast    NW       0.00    0.122    0.122    0.135      0.257
write       in   hold      fast    NE       0.00    0.142    0.142    0.135      0.277
write       in   hold      fast    SW       0.00    0.119    0.119    0.135      0.254
write       in   hold      fast    SE       0.00    0.178    0.178    0.135      0.313
credit      out  setup     slow    NW       4.25    1.241    3.009    2.724      5.733
credit      out  setup     slow    NE       4.25    1.436    2.814    2.724      5.538
credit      out  setup     slow    SW       4.25    1.428    2.822    2.724      5.546
credit      out  setup     slow    SE       4.25    1.485    2.765    2.724      5.489
credit      out  hold      slow    NW       0.00    0.283    0.283    0.464      0.747
credit      out  hold      slow    NE       0.00    0.442    0.442    0.464      0.906
credit      out  hold      slow    SW       0.00    0.454    0.454    0.464      0.918
credit      out  hold      slow    SE       0.00    0.177    0.177    0.464      0.641
credit      out  hold      fast    NW       0.00    0.056    0.056    0.157      0.213
credit      out  hold      fast    NE       0.00    0.157    0.157    0.157      0.314
credit      out  hold      fast    SW       0.00    0.122    0.122    0.157      0.279
credit      out  hold      fast    SE       0.00    0.005    0.005    0.157      0.162
sequencer   in   setup     slow    NW       4.50    2.292    2.208    1.688      3.896
sequencer   in   setup     slow    NE       4.50    2.618    1.882    1.688      3.570
sequencer   in   setup     slow    SW       4.50    1.951    2.549    1.688      4.237
sequencer   in   setup     slow    SE       4.50    2.960    1.540    1.688      3.228
sequencer   in   hold      slow    NW       0.00    0.459    0.459    0.419      0.878
sequencer   in   hold      slow    NE       0.00    0.831    0.831    0.419      1.250
sequencer   in   hold      slow    SW       0.00    0.537    0.537    0.419      0.956
sequencer   in   hold      slow    SE       0.00    0.845    0.845    0.419      1.264
sequencer   in   hold      fast    NW       0.00    0.217    0.217    0.122      0.339
sequencer   in   hold      fast    NE       0.00    0.346    0.346    0.122      0.468
sequencer   in   hold      fast    SW       0.00    0.225    0.225    0.122      0.347
sequencer   in   hold      fast    SE       0.00    0.372    0.372    0.122      0.494
config_in   in   setup     slow    NW       3.95    0.663    3.287    2.225      5.512
config_in   in   setup     slow    NE       3.95    0.822    3.128    2.225      5.353
config_in   in   setup     slow    SW       3.95    1.262    2.688    2.225      4.913
config_in   in   setup     slow    SE       3.95    1.452    2.498    2.225      4.723
config_in   in   hold      slow    NW       0.00    0.116    0.116    0.630      0.746
config_in   in   hold      slow    NE       0.00    0.310    0.310    0.630      0.940
config_in   in   hold      slow    SW       0.00    0.166    0.166    0.630      0.796
config_in   in   hold      slow    SE       0.00    0.469    0.469    0.630      1.099
config_in   in   hold      fast    NW       0.00    0.083    0.083    0.220      0.303
config_in   in   hold      fast    NE       0.00    0.131    0.131    0.220      0.351
config_in   in   hold      fast    SW       0.00    0.121    0.121    0.220      0.341
config_in   in   hold      fast    SE       0.00    0.234    0.234    0.220      0.454
config_out  out  setup     slow    NW       4.85    2.219    2.631    2.601      5.232
config_out  out  setup     slow    NE       4.85    1.930    2.920    2.601      5.521
config_out  out  setup     slow    SW       4.85    1.999    2.851    2.601      5.452
config_out  out  setup     slow    SE       4.85    2.469    2.381    2.601      4.982
config_out  out  hold      slow    NW       0.00    0.381    0.381    0.419      0.800
config_out  out  hold      slow    NE       0.00    0.416    0.416    0.419      0.835
config_out  out  hold      slow    SW       0.00    0.238    0.238    0.419      0.657
config_out  out  hold      slow    SE       0.00    0.146    0.146    0.419      0.565
config_out  out  hold      fast    NW       0.00    0.100    0.100    0.142      0.242
config_out  out  hold      fast    NE       0.00    0.141    0.141    0.142      0.283
config_out  out  hold      fast    SW       0.00    0.003    0.003    0.142      0.145
config_out  out  hold      fast    SE       0.00    0.007    0.007    0.142      0.149
status      out  setup     slow    NW       4.10    1.259    2.841    2.665      5.506
status      out  setup     slow    NE       4.10    1.267    2.833    2.665      5.498
status      out  setup     slow    SW       4.10    1.014    3.086    2.665      5.751
status      out  setup     slow    SE       4.10    1.478    2.622    2.665      5.287
status      out  hold      slow    NW       0.00    0.380    0.380    0.473      0.853
status      out  hold      slow    NE       0.00    0.345    0.345    0.473      0.818
status      out  hold      slow    SW       0.00    0.258    0.258    0.473      0.731
status      out  hold      slow    SE       0.00    0.520    0.520    0.473      0.993
status      out  hold      fast    NW       0.00    0.069    0.069    0.159      0.228
status      out  hold      fast    NE       0.00    0.086    0.086    0.159      0.245
status      out  hold      fast    SW       0.00    0.016    0.016    0.159      0.175
status      out  hold      fast    SE       0.00    0.181    0.181    0.159      0.340
channel     out  setup     slow    NW       5.70    3.370    2.330    1.679      4.009
channel     out  setup     slow    NE       5.70    3.932    1.768    1.679      3.447
channel     out  setup     slow    SW       5.70    3.392    2.308    1.679      3.987
channel     out  setup     slow    SE       5.70    3.886    1.814    1.679      3.493
channel     out  hold      slow    NW       0.00    0.063    0.063    0.316      0.379
channel     out  hold      slow    NE       0.00    0.557    0.557    0.316      0.873
channel     out  hold      slow    SW       0.00    0.083    0.083    0.316      0.399
channel     out  hold      slow    SE       0.00    0.516    0.516    0.316      0.832
channel     out  hold      fast    NW       0.00    0.005    0.005    0.093      0.098
channel     out  hold      fast    NE       0.00    0.253    0.253    0.093      0.346
channel     out  hold      fast    SW       0.00    0.012    0.012    0.093      0.105
channel     out  hold      fast    SE       0.00    0.235    0.235    0.093      0.328
scan_in     in   setup     slow    NW       5.50    4.166    1.334    1.046      2.380
scan_in     in   setup     slow    NE       5.50    4.401    1.099    1.046      2.145
scan_in     in   setup     slow    SW       5.50    4.147    1.353    1.046      2.399
scan_in     in   setup     slow    SE       5.50    4.461    1.039    1.046      2.085
scan_in     in   hold      slow    NW       0.00    -0.298   -0.298   0.666      0.368
scan_in     in   hold      slow    NE       0.00    -0.040   -0.040   0.666      0.626
scan_in     in   hold      slow    SW       0.00    -0.319   -0.319   0.666      0.347
scan_in     in   hold      slow    SE       0.00    -0.007   -0.007   0.666      0.659
scan_in     in   hold      fast    NW       0.00    -0.110   -0.110   0.219      0.109
scan_in     in   hold      fast    NE       0.00    -0.038   -0.038   0.219      0.181
scan_in     in   hold      fast    SW       0.00    -0.117   -0.117   0.219      0.102
scan_in     in   hold      fast    SE       0.00    -0.024   -0.024   0.219      0.195
scan_out    out  setup     slow    NW       5.50    4.069    1.431    1.188      2.619
scan_out    out  setup     slow    NE       5.50    4.037    1.463    1.188      2.651
scan_out    out  setup     slow    SW       5.50    4.091    1.409    1.188      2.597
scan_out    out  setup     slow    SE       5.50    3.993    1.507    1.188      2.695
scan_out    out  hold      slow    NW       0.00    0.063    0.063    0.858      0.921
scan_out    out  hold      slow    NE       0.00    0.020    0.020    0.858      0.878
scan_out    out  hold      slow    SW       0.00    0.082    0.082    0.858      0.940
scan_out    out  hold      slow    SE       0.00    -0.023   -0.023   0.858      0.835
scan_out    out  hold      fast    NW       0.00    0.005    0.005    0.362      0.367
scan_out    out  hold      fast    NE       0.00    0.022    0.022    0.362      0.384
scan_out    out  hold      fast    SW       0.00    0.012    0.012    0.362      0.374
scan_out    out  hold      fast    SE       0.00    0.004    0.004    0.362      0.366
control     in   recovery  slow    NW       3.80    2.035    1.765    1.142      2.907
control     in   recovery  slow    NE       3.80    2.345    1.455    1.142      2.597
control     in   recovery  slow    SW       3.80    1.508    2.292    1.142      3.434
control     in   recovery  slow    SE       3.80    1.995    1.805    1.142      2.947
control     in   removal   slow    NW       0.00    1.400    1.400    1.430      2.830
control     in   removal   slow    NE       0.00    1.709    1.709    1.430      3.139
control     in   removal   slow    SW       0.00    0.919    0.919    1.430      2.349
control     in   removal   slow    SE       0.00    1.401    1.401    1.430      2.831
control     in   removal   fast    NW       0.00    0.584    0.584    0.559      1.143
control     in   removal   fast    NE       0.00    0.769    0.769    0.559      1.328
control     in   removal   fast    SW       0.00    0.402    0.402    0.559      0.961
control     in   removal   fast    SE       0.00    0.685    0.685    0.559      1.244
==========  ===  ========  ======  =======  ======  =======  =======  =========  ======

``test`` is held by case analysis in mode func and has no timed path.

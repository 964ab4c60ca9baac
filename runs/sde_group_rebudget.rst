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


Flat timing on sign-off's extraction: top-eco-4 and group-eco-5
----------------------------------------------------------------

``make own-flat-timing`` now reads sign-off's own SPEFs of both levels at
each corner, with the netlists that sign-off writes from the same
databases. It read the flow's ``6_final.v`` and ``6_final.spef`` of each
level before. This run times top-eco-4 (``runs/sde_top_route.rst``) flat
with four copies of group-eco-5. The budgets stay as frozen, and this
section only records the slack against them.

=================  =============================================================
input              source
=================  =============================================================
top netlist        ``layout/final.v`` of sign-off's whole run on top-eco-4
                   (4bdf25a), a copy kept from that run
partition netlist  ``build/signoff/sde_group/layout/final.v``, sign-off's run on
                   group-eco-5 (036e614)
top SPEFs          ``parasitics`` of the same kept run
partition SPEFs    ``build/signoff/sde_group/parasitics``, read once for each
                   instance with ``read_spef -path``
constraints        ``constraints/sde_top.func.sdc`` and
                   ``constraints/sde_top.shift.sdc`` as at fc6b5d4
scripts            ``flat_timing.sh``, ``flat_timing.tcl`` and
                   ``flat_design.tcl`` as first committed with this
                   section
=================  =============================================================

The command was::

    make own-flat-timing OWN_DIR=build/own-flat2/eco4 FLAT_THREADS=3 \
      OWN_TOP_PARASITICS=<kept top-eco-4 sign-off run>/parasitics

Each corner and mode ran in an OpenSTA 3.1.0 session of its own, with the
Liberty and SPEF that sign-off's timing scripts of both levels use at that
corner:

======  ==================================  ======================  ========================
corner  standard cells                      SRAMs (256x64, 512x64)  SPEF of both levels
======  ==================================  ======================  ========================
slow    ``sg13g2_stdcell_slow_1p08V_125C``  ``slow_1p08V_125C``     ``slow_1p08V_125C.spef``
fast    ``sg13g2_stdcell_fast_1p32V_m40C``  ``fast_1p32V_m55C``     ``fast_1p32V_m40C.spef``
======  ==================================  ======================  ========================

The SRAM views are copies with ``max_capacitance`` set to 0.064 pF, as are
sign-off's. The sessions use on-chip variation with recovery, removal and
clock gating checks, as sign-off does. Sign-off's three SPEFs of each level
hold the values of the flow's ``6_final.spef`` unchanged and differ only in
``*C_UNIT``, which is 1.12 pF at the slow corner, 1 pF at the typical
corner and 0.88 pF at the fast corner.

Worst slack of the whole flat design, against sign-off's worst on the top
alone, where each group is a Liberty view (ns):

======  =====  ======  =====  ========  =======  ============  ============
corner  mode   setup   hold   recovery  removal  sign-off max  sign-off min
======  =====  ======  =====  ========  =======  ============  ============
slow    func   -0.074  0.188  2.192     2.147    -0.074        0.255
slow    shift  17.311  0.188  17.499    2.060    17.311        0.255
fast    func   2.720   0.050  5.812     0.724    2.693         0.085
fast    shift  18.857  0.050  21.333    0.677    21.321        0.085
======  =====  ======  =====  ========  =======  ============  ============

The flat run fails on one item. In mode func at the slow corner, setup
misses by -0.074 ns on 6 of 48,983 endpoints (TNS -0.279 ns), all of them
``u_header_store.fifo_total`` from ``u_header_store.word_bank``. These are
sign-off's six endpoints and its figures, and on the worst path to
``fifo_total[0][10]`` every slew, delay and time equals sign-off's setup
report. The flat run on the flow's SPEFs read +0.173 ns on the same layout
because it timed the slow corner with the nominal capacitance, 12% below
sign-off's maximum RC. Excerpts of the worst paths at each corner are in
``runs/flat_timing_top_eco4.txt``.

Sign-off's netlists are the flow's ``6_final.v`` with the antenna diodes of
the database added (1,563 in the top, 476 in the group). The SPEFs name
those diodes inside the nets' trees. OpenSTA skips each node on a cell
that the netlist lacks, and the resistors to it, so with ``6_final.v`` the
loads past a diode lose their wire to the driver in 318 nets. The same run
on the flow's netlists (``build/own-flat2/eco4-flow-netlists``) reads the
same -0.074 ns on ``fifo_total``, but its recovery into ``u_group_sw``
comes out 0.29 ns better (+3.284 against +2.994 ns, slow, func), since the
reset wire past a diode is missing. The check now fails such a run on its
parasitics item.

Every other item passes. No driver with a load lacks a wire and no net is
partly annotated. The worst hold is inside each group, +0.188 ns at the
slow corner and +0.050 ns at the fast corner, from
``u_engine2.stage_entry0[127]`` to the SRAM's ``A_DIN[63]``. Sign-off on
the partition alone reads the same on the same path.

Paths that start or end at the top's ports can read differently from
sign-off. The SDC counts the port budgets from the mean clock arrival of
the design's registers. In the flat design these include the groups', so
the input delays of ``link_data`` count from a register in a group, where
sign-off's count from ``u_router.wr_data[14]$_DFFE_PP_`` at the fast
corner. Sign-off also times the channel outputs through the groups'
Liberty views. Setup on ``link_data[46]`` at the fast corner is +2.720 ns
flat against +2.693 ns at sign-off, and hold on ``ch_shift[0]`` at the slow
corner +0.409 ns against +0.255 ns. The ``clk_axi`` paths agree with
sign-off in mode shift (+17.311 and +21.321 ns).

Port groups of the partition, worst slack through each instance's pins.
The budget is the max budget of ``constraints/sde_group.sdc`` in mode func.
In mode shift every group has 16.0 ns, and every min budget is 0.0 in both
modes. For ``control`` (``rst_n``), setup is recovery and hold is removal.

Slow corner (ns):

==========  =======  ======  ==========  =========  ===========  ==========
port group  context  budget  func setup  func hold  shift setup  shift hold
==========  =======  ======  ==========  =========  ===========  ==========
write       NW       3.75    5.208       0.680      36.875       0.680
write       NE       3.75    5.096       0.781      36.763       0.782
write       SW       3.75    5.191       0.596      36.858       0.596
write       SE       3.75    4.407       0.823      36.074       0.823
credit      NW       4.25    5.606       0.799      37.273       0.799
credit      NE       4.25    5.499       0.682      37.166       0.682
credit      SW       4.25    5.356       0.838      37.023       0.838
credit      SE       4.25    5.483       0.595      37.150       0.595
sequencer   NW       4.50    3.662       0.914      35.329       0.914
sequencer   NE       4.50    3.367       1.428      35.034       1.428
sequencer   SW       4.50    3.922       1.239      35.589       1.239
sequencer   SE       4.50    3.580       1.250      35.247       1.250
config_in   NW       3.95    5.477       0.781      37.144       0.780
config_in   NE       3.95    5.348       0.936      37.015       0.936
config_in   SW       3.95    5.028       0.822      36.695       0.822
config_in   SE       3.95    4.648       1.015      36.315       1.015
config_out  NW       4.85    5.463       0.835      37.130       0.835
config_out  NE       4.85    5.396       0.701      37.063       0.701
config_out  SW       4.85    4.874       0.789      36.541       0.789
config_out  SE       4.85    5.459       0.542      37.126       0.542
status      NW       4.10    5.327       0.890      36.994       0.890
status      NE       4.10    5.644       0.551      37.311       0.551
status      SW       4.10    5.561       0.849      37.228       0.849
status      SE       4.10    5.340       0.621      37.008       0.621
channel     NW       5.70    3.960       0.409      22.927       0.409
channel     NE       5.70    3.474       0.838      22.441       0.838
channel     SW       5.70    3.945       0.422      22.912       0.422
channel     SE       5.70    3.463       0.845      22.430       0.845
scan_in     NW       5.50    2.314       0.372      21.981       0.372
scan_in     NE       5.50    1.974       0.723      21.641       0.723
scan_in     SW       5.50    2.326       0.358      21.993       0.358
scan_in     SE       5.50    1.978       0.713      21.645       0.713
scan_out    NW       5.50    2.466       1.065      22.133       1.065
scan_out    NE       5.50    2.572       0.954      22.239       0.954
scan_out    SW       5.50    2.450       1.079      22.118       1.078
scan_out    SE       5.50    2.560       0.961      22.227       0.961
control     NW       3.80    2.545       3.077      17.852       3.363
control     NE       3.80    2.192       3.441      17.499       3.727
control     SW       3.80    2.994       2.668      18.301       2.955
control     SE       3.80    2.593       3.077      17.899       3.363
==========  =======  ======  ==========  =========  ===========  ==========

Fast corner (ns):

==========  =======  ======  ==========  =========  ===========  ==========
port group  context  budget  func setup  func hold  shift setup  shift hold
==========  =======  ======  ==========  =========  ===========  ==========
write       NW       3.75    6.976       0.186      38.643       0.186
write       NE       3.75    6.958       0.231      38.625       0.231
write       SW       3.75    6.978       0.179      38.645       0.179
write       SE       3.75    6.745       0.248      38.411       0.248
credit      NW       4.25    7.104       0.239      38.771       0.239
credit      NE       4.25    7.056       0.191      38.723       0.191
credit      SW       4.25    7.026       0.240      38.694       0.240
credit      SE       4.25    7.115       0.161      38.782       0.161
sequencer   NW       4.50    6.390       0.270      38.057       0.270
sequencer   NE       4.50    6.260       0.446      37.927       0.446
sequencer   SW       4.50    6.314       0.414      37.981       0.414
sequencer   SE       4.50    6.165       0.396      37.832       0.396
config_in   NW       3.95    7.014       0.278      38.681       0.278
config_in   NE       3.95    6.991       0.318      38.658       0.318
config_in   SW       3.95    6.847       0.315      38.514       0.315
config_in   SE       3.95    6.726       0.360      38.393       0.360
config_out  NW       4.85    7.078       0.217      38.745       0.217
config_out  NE       4.85    7.049       0.194      38.716       0.194
config_out  SW       4.85    6.908       0.195      38.575       0.195
config_out  SE       4.85    7.027       0.146      38.694       0.146
status      NW       4.10    7.066       0.233      38.733       0.233
status      NE       4.10    7.171       0.170      38.838       0.170
status      SW       4.10    7.173       0.216      38.840       0.216
status      SE       4.10    7.061       0.167      38.728       0.167
channel     NW       5.70    4.461       0.128      23.428       0.128
channel     NE       5.70    4.238       0.330      23.205       0.330
channel     SW       5.70    4.467       0.123      23.434       0.123
channel     SE       5.70    4.233       0.334      23.200       0.334
scan_in     NW       5.50    3.426       0.062      23.093       0.062
scan_in     NE       5.50    3.303       0.188      22.970       0.188
scan_in     SW       5.50    3.420       0.068      23.087       0.068
scan_in     SE       5.50    3.304       0.183      22.971       0.183
scan_out    NW       5.50    3.471       0.367      23.137       0.367
scan_out    NE       5.50    3.502       0.337      23.169       0.337
scan_out    SW       5.50    3.476       0.362      23.143       0.362
scan_out    SE       5.50    3.497       0.341      23.164       0.341
control     NW       3.80    5.989       1.090      21.509       1.208
control     NE       3.80    5.812       1.265      21.333       1.383
control     SW       3.80    6.075       1.013      21.595       1.131
control     SE       3.80    5.895       1.189      21.416       1.307
==========  =======  ======  ==========  =========  ===========  ==========

Every port group passes in every context at both corners and in both
modes. The least setup slack is +1.974 ns (``scan_in`` at NE, slow, func)
and the least hold slack +0.062 ns (``scan_in`` at NW, fast). Except for
``control``, hold through the ports is the same in both modes within
0.001 ns. ``test`` (``test_mode`` and ``scan_en``) is held by case analysis
in both modes and has no timed path.

The check was also seen to fail on bad inputs. ``make own-flat-timing-bad
OWN_DIR=build/own-flat2`` runs the three-cell netlist of
``tests/cases/flat_timing_bad`` with both SPEFs missing loaded nets and a
0.1 ns clock, then with the fast corner's SPEF absent, and last with a
stand-in ``sta`` (``tests/cases/flat_timing_bad/report``) whose reports have
a clock line cut short and no port groups. It printed:

::

    FAIL flat-timing slow_func parasitics: 4 drivers with loads and no wire (clk wr_data buffer/X tie/L_HI), 1 without loads or wire, 0 partially annotated
    FAIL flat-timing slow_func setup clk: WNS -0.494 ns, TNS -0.707 ns, 3 of 3 endpoints failing
    FAIL flat-timing slow_shift parasitics: 4 drivers with loads and no wire (clk wr_data buffer/X tie/L_HI), 1 without loads or wire, 0 partially annotated
    FAIL flat-timing slow_shift setup clk: WNS -0.494 ns, TNS -0.707 ns, 3 of 3 endpoints failing
    FAIL flat-timing fast_func parasitics: 4 drivers with loads and no wire (clk wr_data buffer/X tie/L_HI), 1 without loads or wire, 0 partially annotated
    FAIL flat-timing fast_func setup clk: WNS -0.140 ns, TNS -0.140 ns, 1 of 3 endpoints failing
    FAIL flat-timing fast_shift parasitics: 4 drivers with loads and no wire (clk wr_data buffer/X tie/L_HI), 1 without loads or wire, 0 partially annotated
    FAIL flat-timing fast_shift setup clk: WNS -0.140 ns, TNS -0.140 ns, 1 of 3 endpoints failing
    FAIL flat-timing input: build/own-flat2/bad/flat/slow_only/fast_1p32V_m40C.spef (for the top) is missing
    own-flat-timing-bad: the check failed the bad input on every expected item
    FAIL flat-timing slow_func report: build/own-flat2/bad/flat/report/slow_func.rpt line 3 cannot be parsed: clock setup clk 0.500
    FAIL flat-timing slow_func report: no clock line
    FAIL flat-timing slow_func report: no setup line for write at ports
    FAIL flat-timing slow_func report: no hold line for write at ports
    own-flat-timing-bad: the check failed the bad input on every expected item

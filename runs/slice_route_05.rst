slice_route_05: slice port budgets taken again from top_route_24
================================================================

The flat check of release 1.2 (``make flat`` on top_route_24 with the slice
of slice_signoff_04) met every path but found slice pins over their group
budgets. Runs 05a, 05b and 05 rebuild the slice from synthesis with new
budgets in ``constraints/stlb_slice*.sdc`` and ``signoff/stlb_slice.toml``,
and are judged by the flow's own reports and by the flat check with the top
built on each (top_route_25). Their derivation is in the specification,
section Slice ports.

=========================================  ================  ===========  =============  =================
Figure (flow's own timer, SS and FF)       slice_signoff_04  run 05a      run 05b        run 05
=========================================  ================  ===========  =============  =================
lookup_ready / walk_ready budget           490 / 550         550 / 600    550 / 600      550 / 600
scan_in / scan_out budget                  605 / 605         630 / 630    630 / 605      630 / 605
report_ready / inject_mask budget          450 / 450         450 / 450    450 / 450      520 / 500
Input hold budgets (in order below)        20/35/20/35/25    0/10/-5/5/0  as 05a         as 05a
Setup, worst of all modes                  -17.6 ps          -50.4 ps     -9.6 ps        -17.8 ps
Worst endpoint                             walk_data         scan_out[7]  response_data  response_data[40]
Hold, FF                                   +8.3 ps           +7.5 ps      +8.8 ps        +6.1 ps
Cells                                      55,293            54,964       55,424         55,500
SLVT share                                 9.5%              6.7%         8.1%           8.4%
Router violations                          0                 0            0              0
=========================================  ================  ===========  =============  =================

The input hold budgets are given in the order of ``lookup_valid`` and
``lookup_data``, ``walk_ready``, the maintenance inputs, ``rst_n`` and the test
inputs.

Run 05a gave ``scan_out`` the 630 ps of the test group along with
``scan_in``. Its path from the last scan flop through the ``test_mode`` gate
then needed 295 ps against the 245 ps left, so ``scan_out`` keeps 605 ps in a
budget of its own from run 05b. ``scan_out`` is held at 0 in ``func`` and
its top side there is not timed.

Run 05b, under the top of top_route_25b, left two pins over budget; one of
them, ``inject_mask[32]`` of ``u_slice0`` at 474.9 ps, was still in the
maintenance group's 450 ps, whose 420 ps command decode starts only at
``maint_valid`` and ``maint_data``. The flat timing of that pair put the
slice's own side of ``report_ready`` at 335.6 ps and of the injection masks
at 352.1 ps (the worst of the four instances), so run 05 gives them groups
of their own at 520 and 500 ps.

The flow's setup figure is its own timer's, which captures the outputs at
its reference register's early arrival with the clock path derated; sign-off
times them from the mean register arrival that the budgets count from. The
worst path of run 05 is ``response_hold[...]`` to ``response_data[40]``
behind two hold buffers that the -30 ps output hold budget asks for. The
figure stands as ``flow:stlb_slice:slack`` in ``signoff/pending``. The
sign-off of this slice is slice_signoff_06.

The slice's flow takes about three minutes from synthesis to its views here,
at four threads and eight for routing.

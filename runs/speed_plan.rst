===============================
Speed grade: the measured start
===============================

Release 2.0 is release 1.1's function at 1002 MHz (998 ps) in release 1.0's
outline and pins. Its plan starts from release 1.1's final routed database
(sign-off 7, ``runs/eco1.rst``), timed as it stands at 998 ps, so that the first
trial carries every fix that the failing and near paths justify.

The run
=======

Release 1.1's layout was rebuilt from commit ``13d1e06`` (``make gds eco``,
byte-identical to the one before the constraints took ``CLK_PERIOD_PS``) and
timed by the sign-off's own extraction and timer with ``signoff run --only
slack``, on a scratch configuration that is not kept: release 1.1's design and
layout with the 1002 MHz limits and ``CLK_PERIOD_PS = 998`` in the functional
mode. SS at 0.63 V and 100 C, 5% OCV, 30 ps setup uncertainty.

::

   FAIL  slack        35 of 36 items passed, 231 s
           fail setup/func/SS: -0.011009 ns (at least 0), u_trilinear_interpolator.stage1_fraction_z[2]$_DFF_P_/QN to u_trilinear_interpolator.z_point[10][13]$_DFF_P_/D; 5 of 22628 endpoints miss, by 0.03002 ns in all
   figures: period_ns=0.998 setup_slack_ns=-0.011009 hold_slack_ns=0.009557

Release 1.1's +30.0 ps at 1039 ps became -11.0 ps at 998 ps, as the review
expected (row 19). Hold is +9.6 ps at FF, as at 1039 ps, since it does not
depend on the period. ``flow/checks/slack_profile.tcl`` read the same
extraction and netlist (``openroad``, the functional constraints at 998 ps)
and counted the endpoints by slack and by unit:

.. list-table::
   :header-rows: 1

   * - endpoints below
     - count
   * - 0 ps
     - 5
   * - 20 ps
     - 73
   * - 50 ps
     - 466

.. list-table::
   :header-rows: 1

   * - unit of the endpoint
     - endpoints below 50 ps
     - worst slack (ps)
     - worst path
   * - trilinear interpolator
     - 81
     - -11.0
     - ``stage1_fraction_z[2]`` to ``z_point[10][13]``
   * - Kalman engine
     - 370
     - +2.5
     - ``u_trilinear_interpolator.displacement[7]`` to ``radial_high_y[27]``
   * - packet unpacker
     - 15
     - +19.0
     - ``data_select`` to ``pad_high_product[16]``

The map zone's bank gather and grant have more than 50 ps in hand, and no port
path is within 50 ps.

The paths
=========

The worst path is the interpolator's z product, 12 cells from the fraction
register to the product register. The fraction register drives 16 loads through
a ``BUFx6f`` and then 21 loads through a ``BUFx2`` whose output slews at 73 ps,
and the adder chain after it holds an ``OAI322xp33`` and three ``FAx1`` cells in
RVT (77, 80, 48 and 28 ps). The engine's near paths are the radial products of
the corrected position, which start at the interpolator's output register.

Both ends were synthesized and repaired for 1039 ps. The slack is lost in cells
that sizing, buffering and Vt alone can speed up, with 10.3% of the cells in SLVT
against the limit of 35%, so no path calls for a change of RTL, macro places or
the clock tree.

What went into trial 1
======================

* Synthesis and every repair at 998 ps: the whole flow runs again at the new
  period from release 1.0's sources with the clamp patch (``make grade``), so
  that synthesis maps the interpolator's and the engine's adders for 998 ps, and
  the repairs split the wide fan-outs and swap Vt on the paths above.
* 10 ps of setup margin in every repair before routing
  (``speed/settings/repair.tcl``), since the offset between global-route and
  routed slack was not yet known.
* Floorplan, grid, clock tree and routing as in release 1.0.

``runs/speed_trial_1.rst`` gives the outcome.

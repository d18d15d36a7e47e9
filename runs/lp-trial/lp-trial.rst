Run lp-trial: power of release 1.1 by group and macro
=====================================================

Before any RTL of the low-power part, the power of release 1.1 was read from
its sign-off run in the release clone of v1.2 (run ``release-1.2``): the
group figures of the power check, the per-instance table that the check
writes (``power/instances.tsv``) and the activity that it annotated
(``activity/activity.tcl``, static probability of each macro's ``ce_in``).

::

   PASS  power        4 of 4 items passed
     total: 47.08 mW on the run test=workload, mode func, corner TT
   figures: internal 23.02, switching 3.00, leakage 1.06, clock 1.44,
            sequential 2.27, combinational 2.60, macro 40.77 mW

.. list-table::
   :header-rows: 1

   * - Macro
     - Internal
     - Switching
     - Leakage
     - ``ce_in`` high
   * - bank 0
     - 2.427 mW
     - 0.021 mW
     - 0.129 mW
     - 27.2%
   * - bank 1
     - 2.427 mW
     - 0.012 mW
     - 0.129 mW
     - 27.0%
   * - bank 2
     - 2.424 mW
     - 0.009 mW
     - 0.129 mW
     - 10.4%
   * - bank 3
     - 2.421 mW
     - 0.000 mW
     - 0.129 mW
     - 1.2%
   * - way 0
     - 2.430 mW
     - 0.067 mW
     - 0.129 mW
     - 40.6%
   * - way 1
     - 2.431 mW
     - 0.055 mW
     - 0.129 mW
     - 43.3%
   * - way 2
     - 2.430 mW
     - 0.067 mW
     - 0.129 mW
     - 40.3%
   * - way 3
     - 2.430 mW
     - 0.091 mW
     - 0.129 mW
     - 38.6%

The internal figure is the clock pin's, and it is the same for every macro,
so a gate saves the internal power of each cycle in which it stays shut.
Gating the four back-pointer banks on their exact enables saves 8.10 mW and
leaves 38.98 mW, short of the 38.0 mW goal, so the table ways must be gated
too. Their exact enable would save 5.76 mW more (33.22 mW), an enable from
flip-flops 3.65 mW (35.33 mW). The flip-flop enable was chosen, because the
exact one depends on back-pointer read data of the same cycle and would be a
new path into the gate's enable, against a gate clock that comes earlier than
the registers by the gate's insertion. The gate-open shares of 60.8% to 64.3%
for the ways were measured afterwards by ``make lp-duty`` on the part's RTL,
and the estimate above uses them.

Not done in the trial: no layout, and no timing of the exact way enable.

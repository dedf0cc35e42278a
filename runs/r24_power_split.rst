.. ============================================================================
.. r24_power_split.rst    Workload power of release 1.2 by group
.. ============================================================================

=================================
R24 Power split of release 1.2
=================================

Release 1.2 draws 84.84 mW at TT on the workload (run r22, mode ``func``,
the run ``test=workload`` of 65,533 ns), and sign-off books 66.99 mW of it
to the 18 SRAMs. This record splits that figure by group and shows how the
SRAM figure is made. Every figure below comes from r22's sign-off folder
(``build/signoff/iqmc/``) through ``scripts/power_split.py``, which ran
on it and exited 0. Nothing was built or signed off for this record.
The fakeram macros have no characterized power, so every SRAM figure is an
estimate.

How sign-off makes its power figure
===================================

Sign-off runs the workload on the final netlist, annotates every pin with
its toggle density and duty (``activity/activity.tcl``), and has OpenSTA
give each instance its internal, switching and leakage power from Liberty,
with extracted parasitics (``power/instances.tsv``). The macros' Liberty
(``power/macro0.lib`` to ``macro2.lib``) is the kit's fakeram Liberty with
one change, ``rd_out`` timed as ``combinational`` instead of
``rising_edge``, which does not touch power. To each macro instance
sign-off then adds its ``power.macro_mw`` (2.5 mW for all three macros in
``signoff/iqmc.limits.toml``), outside ``instances.tsv``. The addition does
not depend on activity: the rows of ``instances.tsv`` add up to 39.838 mW,
and ``power_mw`` less that is exactly 45.000 mW, as is ``macro_power_mw``
less the 18 macro rows.

The kit's fakeram Liberty charges the clock pin on every edge, with no
``when`` condition, so the macro draws the same internal power whether
``ce_in`` is high or low. Each other input pin (``ce_in``, ``we_in``,
``addr_in``, ``wd_in``) is charged 0.013 pJ per transition. The energy unit
is pF × V², so the clock pin takes 1.345 pJ on each rising and each falling
edge, 2.69 pJ a cycle. That is 1.511 mW on clk_half and 0.756 mW on
clk_qtr, plus 0.129 mW of leakage for every macro.

.. code-block:: text

   pin(clk)   {
       ...
       internal_power(){
           rise_power(fakeram7_256x32_energy_template_clkslew) {
               values ("1.345, 1.345")
           fall_power(fakeram7_256x32_energy_template_clkslew) {
               values ("1.345, 1.345")
   ...
   cell_leakage_power : 128.900;

   set "::so::activity(u_cap_obs_0.u_macro.clk)" {1.12357e+09 0.49886}
   set "::so::activity(u_cap_obs_0.u_macro.ce_in)" {1.86165e+08 0.192957}
   set "::so::activity(u_corr_live_1.u_macro.ce_in)" {0 0}

The SRAM figure of 66.99 mW is therefore made as follows.

=========================================== ========= ==================================
Part                                        mW        Made of
=========================================== ========= ==================================
Allowance, ``power.macro_mw``               45.000    18 × 2.5 mW, at every activity
Clock pin, Liberty                          19.646    8 × 1.511 (clk_half) + 10 × 0.756
                                                      (clk_qtr), every edge
Other pins and output nets, Liberty         0.028     0.013 pJ per input transition
Leakage, Liberty                            2.320     18 × 0.129 mW
SRAMs in all (``macro_power_mw``)           66.994
=========================================== ========= ==================================

The figure of 67.0 mW therefore holds the allowance of 45.0 mW and 22.0 mW
of the kit's placeholder Liberty power on top of it. The allowance is
charged as if every SRAM were enabled in every cycle.

Groups
======

The script puts every instance of ``instances.tsv`` in exactly one group,
by these rules, and fails when an instance fits none.

- Clock network: instances named ``clkbuf_*``, ``clkload*``,
  ``delaybuf_*``, ``sram_clkbuf_*`` and the clock root and port buffers,
  every ICG cell, the divider ``u_clkgen``, and every buffer or inverter
  between a clock pin and its root (this takes in four ``wire*`` buffers
  that the flow put on clock nets).
- Registers: flip-flop and latch cells (``DFF*``, ``SDF*``,
  ``ASYNC_DFF*``, ``DHL*``, ``DLL*``).
- Hold buffers: instances named ``hold*`` (4,004).
- Logic by unit: every other standard cell, synthesized logic and the
  flow's buffers alike. The netlist is flat, so a cell goes to the unit of
  the nearest register, clock gate or macro in its fan-out
  (``layout/final.v``), else in its fan-in. Logic that ends on a macro's
  pins is listed under the macro's wrapper as "macro inputs". For the live
  correlation macros that includes the correlator's read-modify-write path
  into ``wd_in``.
- Fill, tap and spare cells, by name.

The following table gives the workload power of release 1.2 by group.

=================================== ========= ========
Group                               mW        % of all
=================================== ========= ========
SRAM allowance (estimate)           45.000    53.04
SRAM clock pin (estimate)           19.646    23.16
SRAM other pins, outputs (estimate) 0.028     0.03
SRAM leakage (estimate)             2.320     2.73
Clock network                       4.525     5.33
Registers                           4.613     5.44
Hold buffers                        0.289     0.34
Logic ``u_filter``                  3.930     4.63
Logic ``u_channelizer``             2.944     3.47
Logic ``u_correlator``              0.776     0.92
Logic ``u_corr_live_*`` inputs      0.510     0.60
Logic ``u_capture``                 0.095     0.11
Logic ``u_gearbox``                 0.075     0.09
Logic ``u_merge``                   0.042     0.05
Logic ``u_cap_ref_*`` inputs        0.014     0.02
Logic ``u_cap_obs_*`` inputs        0.012     0.01
Logic ``u_corr_frozen_*`` inputs    0.006     0.01
Logic ``u_clkgen``                  0.005     0.01
Logic ``u_ring_node``               0.004     0.00
Logic ``u_regs``                    0.002     0.00
Logic ``u_sequencer``               0.001     0.00
Logic, four other groups            0.000     0.00
Fill, tap and spare cells           0.000     0.00
Sum of groups                       84.838    100.00
=================================== ========= ========

The four other groups are the ``u_basis_table`` and ``u_resp_table``
inputs, ``u_tap_ctrl`` and ``u_rstgen``, each below 0.5 uW. Outside the
SRAMs the groups add up to 17.84 mW, the sum of sign-off's own clock,
sequential and combinational figures (4.51, 4.63 and 8.71 mW). The
merge's logic draws 0.042 mW, and the frozen macros that it reads are
enabled in 56 of their 73,724 cycles.

Enabled cycles
==============

The requirements' static IR-drop target takes each SRAM at 2.5 mW while it
is enabled. The script
estimates that allowance from the ``ce_in`` duty of each macro in
``activity.tcl``, times the workload's length in the macro's clock cycles
(1.7778 ns on clk_half, 3.5556 ns on clk_qtr), at 2.5 mW per enabled
cycle. It also gives the Liberty clock-pin power that would remain if each
macro's clock ran only in its enabled cycles ("gated"). The following
table gives these estimates per SRAM group, with cycles summed over the
group's macros and the duty averaged.

================== ====== ======== ======= ======= ======= ======== ======== ========= ========
SRAM group         Macros Clock    Duty    Cycles  Enabled Sign-off Estimate Clock pin Gated
                                                           (mW)     (mW)     (mW)      (mW)
================== ====== ======== ======= ======= ======= ======== ======== ========= ========
Capture            8      clk_half 0.19361 294,896 57,094  20.000   3.872    12.090    2.341
Live correlation   4      clk_qtr  0.00065 73,724  48      10.000   0.007    3.023     0.002
Frozen correlation 4      clk_qtr  0.00076 73,724  56      10.000   0.008    3.023     0.002
Response table     1      clk_qtr  0.00173 18,431  32      2.500    0.004    0.756     0.001
Basis table        1      clk_qtr  0.00217 18,431  40      2.500    0.005    0.756     0.002
Total              18                      479,206 57,270  45.000   3.896    19.646    2.348
================== ====== ======== ======= ======= ======= ======== ======== ========= ========

As the requirements read it, the allowance comes to about 3.9 mW on this
workload (estimate), against the 45.0 mW that sign-off adds. The capture
macros carry nearly all of it. The correlation macros and both tables are
enabled in fewer than 0.3% of their cycles, and ``u_corr_live_1`` and
``u_corr_frozen_1`` in none, yet each draws its full clock-pin power.

What the recovery can change
============================

The figures above divide the SRAMs' 66.99 mW by what can move it.

- Nothing in the RTL changes the 45.0 mW allowance or the 2.32 mW of
  leakage. Sign-off adds the allowance to every instance whatever its
  activity, and all 18 macros stay.
- Only a gated macro clock changes the 19.65 mW of clock-pin power, since
  the Liberty charges every edge of ``clk`` whether or not ``ce_in`` is
  high. With each macro clock running only in its enabled cycles at r22's
  duty, it would fall to about 2.35 mW (estimate).
- Gating ``ce_in`` to the cycles that read or write a macro changes the
  0.028 mW of pin power and the logic that drives those pins. It also
  lowers the requirements' allowance estimate of 3.90 mW, which follows the
  duty, but not sign-off's figure.

Outside the SRAMs, clock gates on register groups idle for a whole pass
work on the clock network (4.53 mW) and the registers (4.61 mW). The
largest logic groups are the filter (3.93 mW) and the channelizer
(2.94 mW).

Not run or unchecked
====================

- The script's bad inputs were not added to the project's cases. Copies of
  ``instances.tsv`` truncated in mid-line and at a line end, with a column
  renamed and with a number corrupted, and a folder with
  ``activity.tcl`` removed, each made it exit 1 with its own message.
- The split of logic by unit rests on the connectivity rule above. Cells
  that serve several units (the scan-enable and reset buffer trees, for
  example) go to the first unit reached, in name order.
- The enabled cycles use sign-off's periods. The workload ran clk_core at
  0.888 ns, and the macros' measured clock rates lie within 0.2% of those
  periods.
- Glitch power is left out (activity from a run without cell delays), as
  sign-off's notes state.

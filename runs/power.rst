Power of the workload and BIST runs
===================================

Static IR drop is judged at 1.25 times the heavier of two loads: the full-bandwidth functional
workload and BIST on all 48 memories. We measured both with sign-off's power check on the final
layouts of both levels, at the typical corner in the functional mode, with extracted parasitics
and activity from the testbench run on the final netlist. The bench run is chosen by the
``power_run`` entry of ``[vars]``, which defaults to the workload:

.. code-block:: sh

   signoff run signoff/dlc_slice.toml --only power -j 4 --out build/power_slice_workload
   signoff run signoff/dlc_slice.toml --only power -j 4 -D power_run=test=bist --out build/power_slice_bist
   signoff run signoff/dlc_top.toml --only power -j 4 --out build/power_top_workload
   signoff run signoff/dlc_top.toml --only power -j 4 -D power_run=test=bist --out build/power_top_bist

Every run passed its items, with 100% of the pins annotated and ``clk`` at 1 ns::

   PASS  power        3 of 3 items passed, 378 s
           35.17 mW on the run test=workload, mode func, corner TT
   PASS  power        3 of 3 items passed, 417 s
           33.05 mW on the run test=bist, mode func, corner TT

Results
-------

The window is the whole bench run in each case. Figures are in mW.

=========  ===========  ===========  =====  ========  =========  =======  =====  =====
Level      Run          Window       Total  Internal  Switching  Leakage  Clock  Macro
=========  ===========  ===========  =====  ========  =========  =======  =====  =====
slice      workload     2,855.5 ns   35.17  29.75     2.46       1.36     1.10   29.86
slice      BIST         27,474.5 ns  33.05  28.97     1.11       1.36     0.99   29.80
top        workload     2,855.5 ns   56.01  48.67     6.26       1.09     2.71   44.39
top        BIST         27,434.5 ns  48.26  45.63     1.54       1.10     2.33   44.09
=========  ===========  ===========  =====  ========  =========  =======  =====  =====

Internal, switching and leakage are the timer's own figures, so they leave out what the
configuration adds to each memory (0.2 mW on each of the eight data memories of the slice). The
total and the macro column include it.

The slice's figures come from its copy ``dut.u_slice0`` in the top's bench. The memories draw
almost the same in both runs, because the kit's Liberty charges 1.345 pJ on every clock edge and
their clocks run throughout. The difference lies in the logic, which toggles far less during BIST.

The slices at the top
---------------------

At the top each slice counts with the power of its own sign-off run on the same GDS. The partial
runs above name no GDS among their inputs, so the top found no such run and counted the slices at
zero (their Liberty views carry no power). The top rows are therefore the top's own logic and its
eight memories. In the whole run the top reads the slice's whole run, which uses the default
workload, and adds 35.17 mW for each of the four copies in both of the top's runs:

=========  =================  ============  ============
Run        Top alone          Four slices   Whole top
=========  =================  ============  ============
workload   56.01 mW           140.68 mW     196.69 mW
BIST       48.26 mW           140.68 mW     188.94 mW
=========  =================  ============  ============

The slice's whole run, made alongside on the same layout, also measured 35.17 mW. The last whole
top run read 196.0 mW on the earlier layouts, in line with the first row. With the slices' own
BIST figure the second row would be 180.46 mW.

Which run is heavier
--------------------

The functional workload is the heavier at both levels: by 2.1 mW (6%) at the slice, by 7.8 mW
(14%) for the top alone and by 7.8 mW (4%) for the whole top. It is also heavier almost
everywhere on the die, which matters more for IR drop than the total. Only 1,731 of the slice's
92,867 instances and 2,308 of the top's 303,148 draw more in BIST, by 0.09 mW and 0.06 mW in all,
about 1 uW each on buffers of the BIST paths. So the ``[power]`` workload stays at its default in
both configurations.

Static drop is proportional to current. A limit of 3% at 1.25 times the heavier power is the same
as 2.4% at that power, as measured. The limits give 0.6% of it to the slice and 1.8% to the top,
because their drops add. Sign-off's IR check runs at the workload's power with these limits, so the
1.25 factor needs no setting of ours.

Not checked
-----------

The BIST window covers the whole run, including the TAP accesses before and after March C- and
the traffic that follows it. The bench counts 605 TCK cycles (12.1 us) from the start to the last
result bit and prints no figure at the start and end of the March elements, so the window could
not be narrowed to them, and the BIST figures are averages. BIST would become the heavier only if
the logic drew 2.1 mW more in the slice (7.8 mW more at the top) than its average over the run
while March C- runs. A run over that window alone was not made.

The slice's layout was rebuilt after its two runs, so the slice rows stand for the layout before
that. IR drop was not run on these figures, and the top's slice share above is added by hand rather
than read by sign-off. Memory power rests on the kit's typical-only models and the figures that the
configurations add, so every figure here is an estimate. Glitch power is left out.

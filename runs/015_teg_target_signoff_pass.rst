teg_target: sign-off passes on the rebuilt ECO layout
=====================================================

The ECO layout was rebuilt from the routed database with ``make target-eco`` as committed
after record 014 (repair round, useful skew on three Farrow sum registers, then the final
report and GDS), and ``make target-fill`` added metal fill to its top cell, because the
chip's density windows read mostly the partition. The views were written again with
``make target-views``. Their Liberty moved by under a picosecond on a few arcs, and the
LEF did not change.

``signoff run signoff/teg_target.toml --out build/signoff/teg_target -j 4 --record`` then
ran every check on ``eco/6_final.odb`` and the filled ``eco/6_final.gds`` in 22 minutes:

::

   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   figures: power_mw=40.694 period_ns=8.5 setup_slack_ns=0.054775 hold_slack_ns=0.10262
   SIGNOFF PASS teg_target: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

An earlier run of the same configuration, before the pending row for the setup miss was
removed, failed slack on that row alone ("nothing fails under the pending row"). It was
stopped once the fill changed the GDS, and run again.

=====================  ==============  ==================
Figure                 Record 012      This run
=====================  ==============  ==================
setup, slow (ns)       -0.029          +0.055
hold (ns)              +0.090          +0.103
power (mW)             40.69           40.69
verdict                FAIL (slack)    PASS
=====================  ==============  ==================

DRC ran the kit's main and extra rules, without the density rules, which the partition's
limits do not enable. The chip's own run judges density over the filled partition. The
east block density of the project's netlist check (61.2% against the planned 60%) is not
a sign-off check and stays open in ``signoff/pending``.

.. ----------------------------------------------------------------------
.. r14_signoff_outline.rst    Sign-off with the outline goal
.. ----------------------------------------------------------------------

======================================
r14: Sign-off with the outline goal
======================================

The locked limits now carry a goal on the die area, at most 38,700 um2,
which is the outline at RTL freeze (238.464 x 162.000 um at 54% starting
utilization and a ratio of about 1.5). The copy in ``signoff/mhe.limits.toml``
was brought level with the lock at commit acee53d, and the ``cells_estimate``
row left ``signoff/pending``, since the size check passes against the
corrected plan of about 95,000 synthesized cells (datasheet section 10).

``make signoff SIGNOFF_ARGS="--record -j 12"`` then ran on the final
database already in the build folder, that of run r11 as rebuilt in r12.
No flow stage was redone, since no stage's inputs had changed. The
sign-off command's own lines (``runs/r14_signoff.txt``) end with::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 59 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS mhe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals check reads ``die_area_um2 38631 (at most 38700)``, beside the two
bench goals. Every recorded figure equals r11's, so ``runs/signoff.csv`` is
unchanged by the recording.

====================  ===========  ===========
Figure                r11          r14
====================  ===========  ===========
Goals passed          2 of 2       3 of 3
die_area_um2          38,631       38,631
setup_slack_ns        0.029376     0.029376
hold_slack_ns         0.00335      0.00335
synth_cells           95,429       95,429
power_mw              52.71        52.71
Checks passed         28           28
====================  ===========  ===========

The views, triage, check-layout and scan-sim steps of ``make signoff``
passed as in r12. Its last step, the four-state run, ran a first version of
the bench with traffic that was still being written, and failed. That
result is not a judgement of the design. The finished run under traffic has
its own record (``runs/r16_four_state_traffic.rst``).

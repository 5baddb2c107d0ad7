R29: release 1.3 and marfa_corr_l8 1.1, with the grade's new layout
====================================================================

Commit ``a35f8ff``, exported with ``git archive`` and unpacked into an empty
folder with no ``.git`` beside the working checkout, with ``build/`` linked
to an empty folder. ``make signoff SIGNOFF_ARGS=--release`` built every
level from nothing in two streams (the six-lane design; the derivative and
the grade) and ran the sign-off command with its release bars on one level
at a time, with each level's own checks beside the next level's sign-off.
The run took 72 min (03:55 to 05:07 UTC on 2026-12-22), and the make call
ended with status 2 on the grade's ``views-signoff``.

Verdicts
--------

::

  SIGNOFF PASS marfa_corr: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS marfa_corr_l8: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS marfa_corr_1g25: 31 passed; not applicable: antenna, rebuilt, levels

Each ``record`` check compared 19 figures with R28's rows in
``runs/signoff.csv`` and passed all of them. The grade's frozen check kept
the six-lane design's pins, pin order and outline (3 of 3), and the faults
checks caught 3 of 3 at each level.

Every own check of the six-lane design and of the derivative passed, the
dump beat, sink rate, cases, spares and views checks included. The grade's
own checks gave R28's results again, with the same miss::

  VIEWS SIGNOFF FAIL: 1 faults, 638 port checks compared, 1 beyond 13 ps of
  optimism, 72 inputs without a sign-off path

Release 1.3 (``marfa_corr``) and ``marfa_corr_l8`` 1.1 are therefore
commit ``a35f8ff``. The grade's new layout is signed off by the command but
not released, because that own check fails (``signoff/pending``).

MD5s
----

``make final`` stopped on none of its guards, so every routed database
came out byte for byte as in R28.

======================== ==================================== ====================================
level                    final database                       stream
======================== ==================================== ====================================
``marfa_corr``           ``f57d7a43e9718d5d8f5dd75a33eb0583``  ``bedaa79589f391230d0eab8d5a2876e8``
``marfa_corr_l8``        ``2e8266fe24b188cf832e0d832a4be569``  ``c6357c7c0e904c88d0d978d5bd612615``
``marfa_corr_1g25``      ``ad9a52a00e66b2bb1e0afcec362abbe4``  ``01363a6ffd0e41f0ad30f7d65c2fdf2a``
======================== ==================================== ====================================

Figures
-------

Every figure of the three levels equals R28's (the README's tables):
setup +71.5, +53.8 and +39.1 ps, hold at FF +10.43, +7.62 and +10.15 ps,
full-load power 25.334, 31.197 and 29.455 mW, views at most 6.9, 11.5 and
13.3 ps looser than sign-off.

Not checked
-----------

As in R28: DRC on 85 of 425 windows (98 of 486 for the derivative), and the
fakerams as black boxes with Liberty power.

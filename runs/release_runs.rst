Release runs on the final build
===============================

``signoff run --release`` applies the release bars (nothing open, and the
run's main figures within 2% of ``runs/signoff.csv``). It ran once at each
level on the build of runs ``slice_final`` and ``top_final``, each with a
folder of its own (``--out``), so that the reports of the recorded runs
stayed where the top's levels check reads them.

.. code-block:: text

   signoff run signoff/eq_slice.toml -j 5 --release --out build/signoff/eq_slice_release     (80 minutes)
   PASS  electrical   19 of 19 items passed
   PASS  slack        51 of 51 items passed
   PASS  clocks       15 of 15 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS eq_slice: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

   signoff run signoff/manama_eq.toml -j 12 --release --out build/signoff/manama_eq_release  (53 minutes)
   PASS  electrical   19 of 19 items passed
   PASS  slack        60 of 60 items passed
   PASS  clocks       21 of 21 items passed
   PASS  levels       1 of 1 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS manama_eq: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both levels were built from an empty build folder (``make eq_slice``, 114
minutes, then ``make manama_eq``), but in several commands and with two
changes to the top's clock stage between them (commits d91db42 and
bb71fc8), which the top's clock stage and the stages after it then ran
with. ``make signoff`` as one command from a clean checkout with an empty
build folder has not been run, so its time and result are not recorded
here, and no release tag was made.

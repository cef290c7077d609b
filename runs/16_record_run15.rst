Run 16: run 15's layout with its views and record committed
===========================================================

After run 15, its Liberty views were copied into ``views/`` (the LEF was unchanged) and its two
design misses were listed in ``signoff/pending`` with their figures and causes (commit
``782cbf3``). ``signoff run signoff/korat_shr.toml --record`` then ran in the same clone, on the
build folder of run 15, whose stage inputs are unchanged, so nothing was rebuilt. It wrote
``runs/signoff.csv``, which was committed as ``9e6169a``.

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed
   OPEN  clocks ...
   OPEN  ir ...
   SIGNOFF OPEN korat_shr (not signed off): 27 passed; open: ir, clocks; not applicable: frozen, antenna, levels, faults, record

The committed views now equal the rebuilt ones, and every check passes but the two listed
misses. The record check is not applicable in a run that writes the record. This is not a
sign-off: the block stays open until the IR drop and the port-register skew are repaired in the
clock-tree stage and a run from an empty build folder gives SIGNOFF PASS.

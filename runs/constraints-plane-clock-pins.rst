Top constraints: the planes' clock pins on a renamed plane
==========================================================

Both modes' constraints of the top name the planes' ``clk_core`` pins
(``u_plane*/clk_core``) to give them no ideal latency before the tree. A
pattern that matches nothing is only a warning to synthesis and to the
timer, so the constraints now count the pins and stop with an error unless
they find four. The count stands outside the part that is read before the
tree, so every sign-off run reads it, CI's early runs included.

Run
---

The top's synthesized netlist of trial T19 was copied with ``u_plane0``
renamed to ``u_block0``, and the sign-off command's early run was pointed at
the copy (``signoff run -j 2 signoff/cresset.toml --early COPY``, constraints
at 34d6a5e). It ended with exit status 1:

.. code-block:: text

   ERROR sdc          0 of 1 items passed, 27 s
           error run: openroad exited with 1: Error: constraints/cresset_func.sdc:19: the clk_core pins of the four planes u_plane0 to u_plane3 are not found
   ERROR constrained  0 of 1 items passed, 27 s
   ERROR exceptions   0 of 1 items passed, 27 s
   SIGNOFF FAIL cresset (not signed off): 0 passed; failed: sdc, constrained, exceptions

A first copy, with ``u_plane0`` renamed to ``u_planeX``, passed (sdc 29 of
29), since the new name still matches ``u_plane*``. The check holds the
count of planes, not their names.

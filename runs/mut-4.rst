mut-4: the top's mutants with the long_message run
==================================================

``signoff run signoff/feed_merger.toml --only mutants -j 3`` at commit 3cea490, with the
``long_message`` run added to the bench and the rest of the project as in signoff-top-3, drew the
same 30 and 20 mutants:

.. code-block:: text

   all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
   control: 80 % (at least 70), 16 of 20 caught (0 others proved equivalent)
   fail pending/*: nothing fails under the pending row feed_merger:mutants: remove the row

Bit 21 of ``u_inflate0``'s ``BYTES`` is now caught, by ``long_message``. The row is off
``signoff/pending``. The four survivors of the general draw are the identifier mutant on input A
of lane 7's OR and the slot mutant on byte lane 21 in ``u_inflate0``, and the symbol table enable
and the stored-block count test in ``u_inflate3``. By reading the RTL none of the four changes an
output (``doc/verification.rst``, Mutants of the top); none was proved. The check's own search for
differences that no output uses did not run: its synthesis was ended by the kernel's
out-of-memory killer while the whole top sign-off ran beside it (the note reads "yosys exited with
-9"), so the four stay counted as survivors.

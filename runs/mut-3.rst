mut-3: the top's mutants after the reset change
===============================================

``signoff run signoff/feed_merger.toml --only mutants -j 4`` at commit 59091fe drew the same 30
mutants and the same 20 in control logic as mut-2, and caught the same 25 and 16 (1,707 s). The
survivors are unchanged: the field extractor's identifier shift (``extract_fields.sv:407``) and
the copy engine's slot merge (``inflate_copy.sv:739``) in ``u_inflate0``, bit 21 of
``u_inflate0``'s BYTES counter, and in ``u_inflate3`` a symbol table enable held at 1
(``inflate_front.sv:309``) and the stored-block count's zero test (``decode_control.sv:228``).

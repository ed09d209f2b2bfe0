signoff-top-4: whole sign-off of the top on route-7, ended by the out-of-memory killer
======================================================================================

``signoff run signoff/feed_merger.toml --record -j 13`` at commit 486a4c5 on route-7, started at
04:37. With the smaller database, up to five of its timing runs went side by side, beside the
mutant check's two proofs (about 10 GB each, which the command's memory estimate does not count),
gate-level benches and their compilation. At about 05:00 the kernel's out-of-memory killer ended the
command's own process (10.3 GB); it had passed lock, size, design, structure, bench, placement,
coverage, equiv and crossings, and gave no verdict. Its orphaned tool runs were ended by process
id.

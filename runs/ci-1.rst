ci-1: continuous integration from a clean clone
===============================================

``.ci/run`` with an empty ``HOME`` on a fresh clone of commit 75ffe64, on this machine beside the
partition's whole sign-off. The function step (both levels' benches, coverage and mutants, run
mut-2), the flow from synthesis to GDS at both levels, ``make check-route`` and the equivalence of
both routed netlists (equivalent, exit 0, 47 s and 41 s) passed in 49 minutes; the early run
then stopped with ``there is no file build/inflate/placed.def``, because nothing in CI made the
placed DEFs once the flow went on to GDS. Commit 3daba76 makes them first; the rest of CI (both
early runs and the floorplan, scan and SLVT checks) then passed on the same clone in 13 minutes.
An earlier attempt at commit 3d180bd never ended: the model tests looped in the zlib reference on
a final block (fixed in commit 67bfe7e).

# Release 1.1's ECO on release 1.0's layout

These are the patches and scripts of release 1.1's stale-bank ECO, which
added six cells to release 1.0's routed layout and rerouted the nets they
touched (run record "Run record: routing the stale-bank ECO, six attempts",
`runs/2026-12-25-eco-route.rst`). Release 2.0 and later are laid out from
synthesis with the repair in their RTL and need none of them.

They run at commit 4b95e89, with that commit's Makefile and the folders it
names (`eco/`, `flow/`, `scripts/`, `signoff/`, `tests/faults/`), which is
where each file here lies under the same relative path:

    git checkout 4b95e89 && make signoff

builds release 1.0 in `build/timc/` and the ECO in `build/timc_eco/`, and
`make eco-views` gives release 1.1's views. Neither the build of this
commit nor CI reads this folder.

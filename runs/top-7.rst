top-7: stopped before its clock tree
====================================

The top was started again with the AXI clock made after the tree and
setup-only repair. Its make found a new file among the route stage's inputs
of the slice and began routing the slice again; the run was stopped after
20 minutes, while the top was still placing. The slice's route stamp was
written back with the digest of its unchanged inputs, which the final
stage's stamp confirms, and the file was renamed out of the pattern. The
trunk trial of run top-6 was ready by then, so the next run (top-8) took it.

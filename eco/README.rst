Earlier ECOs
============

The layouts of the present sources need none of the files here. They are
kept as they stood at the commit where they run, under the same paths
relative to the project's root, and neither the build nor CI reads them.

Release 1.2, ECO 1 (residual counters)
--------------------------------------

``release_1_2/`` holds ECO 1: the patches to the RTL and the bench, the
ECO stage on the routed top of release 1.1.1, its make include, the
cone comparison and the frozen-view checks, the ECO's sign-off
configuration, its six fault patches and its test inputs. Release 1.3
merged the counters into the sources, and the top has been laid out from
synthesis since.

They run at commit ``5fc737f`` (release 1.2), from a clean checkout of
that commit with ``make signoff handoff``; ``runs/eco_residual_counters.rst``
records that ECO's run. At later commits the paths they name have
changed, and they are not expected to run.

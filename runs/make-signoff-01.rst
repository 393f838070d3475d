make-signoff-01: make signoff on a planted failure
=================================================

``make signoff`` used to ignore sign-off's verdict (its sign-off line was
prefixed with ``-``) and stopped the own checks after the first failure of
``make -k``. It now runs every part through ``scripts/signoff_all.sh``, prints
one line a part, and exits non-zero unless the verdict is SIGNOFF PASS and
every own part passed.

To see it fail, it ran on the route-10 layout (commit eb96331) with two
planted failures: the sign-off part replaced by a run of the lock check alone,
whose verdict is SIGNOFF PARTIAL, and the equivalence part pointed at the
netlist of ``make equiv-fail``, in which one AND gate before
``u_extent.write_data`` is an OR::

    make signoff THREADS=4 NETLIST=build/tests/equiv_broken/broken.v \
      SIGNOFF_COMMAND="signoff run signoff/pfe.toml --only lock -j 2 --out build/signoff-planted"

It printed::

    signoff-all: results
      sign-off      FAIL  SIGNOFF PARTIAL pfe (not signed off): 1 passed; not run: design, bench, ... (exit 0, build/signoff-all/signoff.log)
      measure       PASS  build/signoff-all/measure.log
      scan-shift    PASS  build/signoff-all/scan-shift.log
      equiv         FAIL  exit 2, build/signoff-all/equiv.log
      handoff       PASS  build/signoff-all/handoff.log
    signoff-all: FAIL
    make: *** [Makefile:310: signoff] Error 1

The equivalence log reads ``Verdict: NOT-EQUIVALENT (exit 1)`` after 245 s.
Both planted failures were caught, the parts after them still ran, and make
exited 2. The measurements, the scan shift simulation and the hand-off views
passed on the real layout.

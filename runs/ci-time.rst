CI time
=======

``make ci`` took 2,265 s on an idle machine and 3,485 s on a busy one,
against an aim of 20 minutes (1,200 s). It ran its steps one after another,
so the machine's other cores stood idle while one step built a bench. The
checks themselves have not changed. The steps now come in groups that share
no files, and ``make ci`` runs ``CI_JOBS`` groups side by side, longest
first, each tool on four threads. ``.ci/run`` sets ``CI_JOBS`` to one group
for every four cores, which is four groups on the 15 cores of a CI machine.
``build/ci`` keeps each step's log and time, and the run ends with the count
of steps passed and failed.

Where the time goes
-------------------

Every step was timed at four threads from an empty build folder, first with
the old ``make ci`` at commit ``5e380c2`` and then in the CI trial at commit
``7860830``, a clean clone run as CI runs it (``env -i`` with an empty HOME
and ``CI=true``). The trial ran on four cores held by ``taskset``, so
``.ci/run`` found four cores and ran one group at a time. Other jobs loaded
the machine in both runs (load average 7 to 11 of 15), and the bench and
coverage builds ran 10 to 50% slower in the trial for that reason alone.

.. list-table::
   :header-rows: 1

   * - Step
     - Before
     - After, one group at a time
   * - ``mutants-hbp_slice``
     - 927 s
     - 925 s
   * - ``bench`` (three levels)
     - 564 s
     - 669 s (231, 206, 232)
   * - ``coverage`` (three levels)
     - 573 s
     - 800 s (292, 223, 285)
   * - ``flow-check``, with the lane's synthesis
     - 81 s
     - 86 s
   * - ``floorplan-check-hbp_lane``
     - 42 s
     - 40 s
   * - ``equiv-placed-hbp_lane``
     - 23 s
     - 23 s
   * - ``early-placed-hbp_lane``
     - 418 s
     - 389 s
   * - ``early-hbp_sched``, with synthesis
     - 83 s
     - 88 s
   * - ``early-hbp_slice``, with synthesis
     - 157 s
     - 198 s
   * - ``test-equiv-placed``
     - 105 s
     - 108 s
   * - Seven short steps (reset check, self-tests, model)
     - 34 s
     - 36 s
   * - Whole run
     - 3,009 s
     - 3,366 s

Three quarters of the time is simulation through the sign-off command: the
mutants, and a Verilator build for each level's bench and for each level's
coverage (about 3 minutes each at four threads, of which the runs take 10
seconds). The lane's early check takes 6 to 7 minutes in six timing sessions
and two audits. The layout part is short: the lane's synthesis and its flow
to global placement take 81 s, and the resizing and detailed placement 24 s.

Groups side by side
-------------------

The four groups run as follows on a CI machine, by the trial's step times.
The slice's mutants (925 s) set the run's length, and the other ten groups
fit beside them on three slots, the fullest of which takes 867 s.

.. list-table::
   :header-rows: 1

   * - Groups side by side
     - Cores that ``.ci/run`` needs
     - Run, from the trial's step times
   * - 1
     - 4 or fewer
     - 3,362 s
   * - 2
     - 7 to 10
     - 1,688 s
   * - 3
     - 11 to 14
     - 1,163 s
   * - 4
     - 15 to 18
     - 925 s

These figures are estimates: no machine with more than four free cores was
used. To show that groups running side by side share no files, every group
but the mutants ran four at a time on the same four cores, one thread each
(``make ci CI_JOBS=4 CI_THREADS=1``). All 20 steps passed in 1,332 s, where
the same steps took 2,437 s one after another at four threads. A bench step
on one thread took 340 to 376 s, against 206 to 232 s on four, so the steps
use their threads poorly, and more groups of fewer threads could shorten the
run further.

What was kept
-------------

Each step that looked like a repeat judges something of its own, so none was
dropped.

- The three levels share one bench, but each level's bench check builds the
  bench with its own probe and judges that its block stands at its instance
  (``hbp_tb.dut.u_lane0``, ``hbp_tb.dut.u_sched``) with its own clock period
  and reset. Only the build is repeated.
- Coverage builds its own instrumented bench and counts each level's modules
  against the 90% bars. It does not judge the bench's runs or figures, so
  the bench step stays beside it.
- Synthesis runs once for each level. The equivalence check's reference is
  written from the RTL by the synthesis tool, which the check needs.
- The flow checks run on the globally placed lane, as before. On that
  database 627 cells stand inside the macros' halos, which detailed
  placement clears, so the floorplan and scan check needs the lane through
  detailed placement (24 s more). Once the lane is placed, the placed
  netlist is the last one that CI makes, and equivalence takes 23 s on it
  against 24 s on the globally placed netlist. The early check took 410 s on
  the globally placed DEF against 418 s on the placed one, and judged the
  taps by 40,298 of 40,825 cells there, since the rest are not yet on a row.
  Equivalence and the early check therefore stay on the placed lane.

Trial at dc84b58
----------------

``.ci/run`` ran on a clean clone of commit ``dc84b58`` with an empty HOME,
held to eight of the machine's 15 cores (``taskset``), so that it ran two
groups side by side, while ``make signoff`` ran its whole sign-off runs on
the same machine. It passed all 21 steps in 1,256 s (1,257 s with the
installs and the tool check).

Trial at a3f739a
----------------

The same trial on commit ``a3f739a`` (the bench's own random streams, the
port buffers beside their pins) passed all 21 steps in 1,350 s, held to
eight cores, beside the whole runs of the slice, the A1 slice and the
scheduler's A1 in the main build.

A trial at ``9447ffc`` (the paused fills of the cache bound case) passed
20 of its 21 steps in 1,087 s; the slice's mutants step was ended from
outside after 419 s by a command meant for a sign-off run in the main build,
whose command line it matched, so that trial does not count.

Trial at cd2d023
----------------

The trial again on commit ``cd2d023``, whose code is that of ``9447ffc``,
passed all 21 steps in 1,340 s (1,342 s with the installs and the tool
check), held to eight cores beside the slice's sign-off checks and the A1
scheduler's whole run.

Trial at 11e709f
----------------

On commit ``11e709f`` (the code of ``4ef0a49``, with the idle scan sweep)
``.ci/run`` passed all 21 steps in 993 s (994 s with the installs and the
tool check), held to twelve of the machine's 15 cores, so that it ran three
groups side by side, with no other run on the machine. The slice's mutants
step took 992 s of it and caught 29 of 30 and 17 of 20.

What is unchecked
-----------------

The run time on a CI machine with four groups side by side has not been
measured. The slice's coverage build peaked at 3.3 GiB at four threads, so
four such builds side by side take about 13 of the machine's 48 GiB. Every script that CI runs uses Python's standard
library alone, so ``.ci/run`` installs no Python package. ``make ir-top``,
which needs NumPy and SciPy, runs outside CI; its target installs them with
pip where they are missing, since the first ``make signoff`` on a new machine
stopped there for want of SciPy.
``.ci/run`` installs make, g++ and util-linux from Debian where they are
missing. The synthesis, layout, simulation and equivalence tools, Verilator,
Yosys, OpenROAD and the sign-off command come with the machine, and
``.ci/run`` stops if one is missing.

Trial at 8160f97
----------------

``.ci/run`` ran on a clean clone of commit ``8160f97`` (the mended lane, the
new bench cases and the SRAM derate in flat timing) with an empty HOME, held
to eight of the machine's cores, beside the whole sign-off runs of the slice,
the A1 slice and the lane (load average about 20). It passed all 21 steps in
1,676 s. The slice's mutants step took 1,499 s of it and caught 28 of 30
(survivors 4 and 13) and 15 of 20 control mutants (survivors 91, 96, 98, 103
and 104), against thresholds of 85% and 70%. Later commits change documents
and run records only.

Trial at e1f0886
----------------

``.ci/run`` ran on a clean clone of commit ``e1f0886`` (the lane's post-route
hold repair and the slice's input buffers and A1 repeaters, none of which CI
builds) with an empty HOME, at the lowest priority, on all 15 cores beside
three sign-off runs. It passed all 21 steps in 1,530 s; the slice's mutants
took 1,529 s of it, with the same survivors as at ``8160f97``. The commit
after it changes only the sign-off configuration's feed points, which CI
reads but does not use.

Trial at d6a0d46
----------------

``.ci/run`` ran on a clean clone of commit ``d6a0d46`` (the feed point
comparison and the order of ``make signoff``'s steps, which CI does not
run) with an empty HOME, beside nothing but a short flat timing run. It
passed all 21 steps in 1,085 s; the slice's mutants took 1,083 s of it.
Later commits change the flat timing script, which CI does not run, and
documents and run records.

Trial at 2bf4b68
----------------

``.ci/run`` ran on a clean clone of commit ``2bf4b68`` (the lane's new close
rule and first-macro choice, the new bench cases and the model's round-robin
cases) with an empty HOME, held to four cores by ``taskset`` beside the
partitions' whole sign-off runs (load average 14 to 18), so it ran one group
at a time. It passed all 21 steps in 3,193 s; the slice's mutants took
1,465 s of it and the model's tests 106 s. On a CI machine's 15 cores
``.ci/run`` runs four groups side by side, and the mutants group alone sets
the time, as in the trials above. Later commits add a bench phase of about
2,100 cycles and the A1 scheduler's bench line, which CI does not run, and
documents and run records.

Trial at 4ebbf95
----------------

``.ci/run`` ran on a clean clone of commit ``4ebbf95`` (the bench's third
round-robin phase) with an empty HOME on all 15 cores, beside a sign-off run
of the lane's mutants. It passed all 21 steps in 1,230 s; the slice's
mutants took 1,227 s of it, with the survivors of ``hbp_slice-run13``.
Later commits change documents and run records only.

Trial at 3fc069b
----------------

``.ci/run`` ran on a clean clone of commit ``3fc069b`` (the return buffer
with one- and two-beat bundles in both macros, case C5 of
``+test=returns``, the held lane outline, the model's new rules and
searches) with an empty HOME, held to four cores by ``taskset`` beside the
fourth ``make signoff`` (load average 14 to 16), so it ran one group at a
time. It passed all 21 steps in 2,757 s; the slice's mutants took 1,246 s
of it, the slice's bench 143 s and the model's tests 134 s. On a CI
machine's 15 cores ``.ci/run`` runs four groups side by side, and the
mutants group alone sets the time, as in the trials above. Later commits
change documents and run records only.

Trial at 4c35170
----------------

``.ci/run`` ran on a clean clone of commit ``4c35170`` (case C6 of
``+test=returns`` and the records of the fourth ``make signoff``) with an
empty HOME, held to eight cores by ``taskset`` beside a sign-off run of the
slice's mutants, so it ran two groups side by side. It passed all 21 steps
in 1,343 s. Later commits change run records only.

Trial at 6820b64
----------------

``.ci/run`` ran on a clean clone of commit ``6820b64`` (case C7 of
``+test=returns`` with two full bundles, the holding entry search's fix and
options, and the return path model's count of entry reads) with an empty
HOME on the machine's 15 cores, beside a sign-off run of the slice's
mutants for most of its time. It passed all 21 steps in 1,322 s.

Trial at 7c7b2d9
----------------

``.ci/run`` ran on a clean clone of commit ``7c7b2d9`` (case C7 with six
full bundles) with an empty HOME on the machine's 15 cores, alone. It passed
all 21 steps in 1,170 s. Later commits change documents and run records
only.

Trial at 84bdd43
----------------

``.ci/run`` ran on a clean clone of commit ``84bdd43`` (the late-credit step
of ``+test=reset_clk`` and its records) with an empty HOME on the machine's
15 cores, alone. It passed all 21 steps in 1,249 s (20 min 50 s with the
tool check). The slice's mutants step took 1,248 s of it and caught 29 of
30 (survivor 13) and 16 of 20 control mutants (survivors 95, 97, 101 and
102).

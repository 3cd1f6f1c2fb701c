RTL changes after the first full pass
=====================================

The first full pass took every level through routing and a sign-off run.
These are the RTL changes that its reports called for, each with the report
that asked for it.

Reset synchronizer without a bypass from the pin
------------------------------------------------

**Report.** The slice's first sign-off run of its layout groups
(``hbp_slice-layout1``, on the layout of ``route-slice-7``) failed its
crossings check in functional mode::

  FAIL  crossings    2 of 4 items passed
        fail reset/rst_n: rst_n reaches u_lane0.rst_n, which is no flip-flop,
        rst_n reaches u_lane1.rst_n, which is no flip-flop, ... and 4 more

**Cause.** ``reset_sync`` passed the reset pin straight to its output while
``test_mode`` was high, as a bypass for scan test. Synthesis built that
multiplexer as an OA222 cell whose third term, the reset pin and the second
stage together, keeps a structural path from the raw pin to the
partitions' reset pins and to the top's registers that no value of
``test_mode`` blocks. The logic ignores the pin while ``test_mode`` is low,
but the check, which follows the netlist with the mode's case analysis,
found the pin reaching those registers past the synchronizer.

**Change.** ``reset_sync`` now holds its output inactive while ``test_mode``
is high, and has no path from the pin but through its two stages. Shift and
capture run without resets; the registers' reset logic is left to
simulation, which the bench's reset runs cover. The interface and the
integration notes state the new behaviour of ``test_mode``. The partitions do
not use ``reset_sync``, so only the slice was synthesized and laid out again.

.. ===========================================================================
.. runs.rst  Table of decisive runs
.. ===========================================================================

==========
Run Table
==========

Each row below is one run that decided something. Slack figures are at the SS
corner in mode ``func`` with 5 % OCV and 30 ps setup uncertainty, in ps, with
ideal clocks before the clock tree. Areas are standard-cell areas without
macros unless stated. A dash means that the stage did not produce the figure.

==========================  ================  ==========  =========  ======  ==========  ======  ============================  ======================================
Run                         Stage reached     WNS (ps)    TNS (ps)   Hold    Overflow    DRC     Area                          Record
==========================  ================  ==========  =========  ======  ==========  ======  ============================  ======================================
lanes-synth                 synthesis         ``-``       ``-``      ``-``   ``-``       ``-``   5,598 um2 (1) / 7,499 um2 (2)  2026-12-22-first-synthesis.rst
part-place-1                detailed place    +162.5      0          ``-``   ``-``       ``-``   30,749 um2 core, 45.5 %        2026-12-22-placement.rst
top-place-1                 global place      ``-``       ``-``      ``-``   ``-``       ``-``   524 x 327 um die               2026-12-22-placement.rst
bench-1                     RTL bench         ``-``       ``-``      ``-``   ``-``       ``-``   ``-``                         2026-12-22-bench.rst
==========================  ================  ==========  =========  ======  ==========  ======  ============================  ======================================

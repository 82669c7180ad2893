eco-1: hold ECO on the routed database
======================================

final-b missed hold at FF by 3.7 ps (u_assembly.half_phase to
u_assembly.phase_sample) and 0.3 ps (u_equalizer.block[3][6]). The flow now
has a scripted ECO stage between detailed routing and fill:
``flow/eco_extract.tcl`` extracts the routed database in a session of its own
(extraction drops the router's patches), and ``flow/eco_hold.tcl`` reads that
SPEF, puts one HB1xp67 delay cell in front of every endpoint within 8 ps of a
hold miss at FF whose setup slack at SS is at least 100 ps, legalizes the new
cells with every routed cell locked, and routes the touched nets again
incrementally. The margin is 8 ps because the flow read
``u_equalizer.block[3][6]`` at +7.9 ps where sign-off read -0.3 ps.

The first try, at a 3 ps margin, found only ``phase_sample`` and showed that
the second endpoint was missed. Two crashes of the script on the way were
from path objects read after a later timing query, and from extraction in
the editing session; both are handled in the script as landed.

Result: 48 delay cells, incremental detailed routing to 0 violations in
415 s, flow timing +8.0 ps hold at FF and +34.6 ps setup at SS. The whole
sign-off run (``--record``) then gave SIGNOFF OPEN, 27 checks passed and one
open::

  OPEN  slack        40 of 42 items passed
        fail hold/func/FF: -0.00033 ns (at least 0), scan_in[1] to u_equalizer.block[3][6]$_DFF_P_/SI; 1 of 12926 endpoints miss

The remaining path starts at the port ``scan_in[1]`` and ends at the scan
input of chain 1's first flop, where the ECO had put its cell on the D pin.
The flow and sign-off differ on this port path: the flow's port delays come
from the clock arrival as the flow's two-corner session computes it, and
sign-off sets them at each corner on its own. The next round should judge
port paths in a one-corner session at FF, as sign-off does.

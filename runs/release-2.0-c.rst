release-2.0-c: the release command exits 0, but the lock is not compared
========================================================================

Main was cloned at commit ef2c0a8 into a new folder whose ``build/`` linked
to an empty folder, and one command ran there::

  make -j4 release NUM_THREADS=8 SIGNOFF_JOBS=4

from 09:32:08 to 11:20:09 UTC (1 h 48 min). It exited 0, with the last line
"release: 1.0, 1.1, 1.2 and 2.0 signed off, with the damaged-input runs on
the 1.1, 1.2 and 2.0 databases". The four sign-off commands gave::

  SIGNOFF PASS txdsp: 30 passed; not applicable: lock, frozen, antenna, levels
  SIGNOFF PASS txdsp-polarity: 31 passed; not applicable: lock, antenna, levels
  SIGNOFF PASS txdsp-swapdone: 31 passed; not applicable: lock, antenna, levels
  SIGNOFF PASS txdsp-lowpower: 31 passed; not applicable: lock, antenna, levels

The clone stood in a folder beside which the sign-off command found no
locked copies, so its ``lock`` check said "nothing was compared" and was not
applicable in all four configurations. A release run must compare the locked
files, so this run does not count as the release run; release-2.0 was made
next from a clone at the same commit in a folder where the command finds
them.

Everything else matched the earlier runs: the figures lines of all four
configurations equal those of release-2.0-a and release-2.0-b (2.0:
``power_mw=104.15``, ``setup_slack_ns=0.0254``, ``hold_slack_ns=0.008049``,
``cell_area_um2=7150.5``), every own check, floorplan check and read-back
passed, and ``lowpower-own-faults``, now sequential, ran its four damaged-input runs
without a collision: "edges-faults: the check missed on the tied enable, and
on nothing else", "edges-faults-test-enable: the check missed on the
inverted test enable, and on nothing else", "gate-edges-faults: the check
missed on the tied test enable, and on nothing else" and
"lowpower-reports-faults: both reports missed on every damaged input".

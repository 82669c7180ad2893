place-w11: trial at an 11-bit transform word
============================================

The specification sets the transform word W within 10 to 13 to come nearest
50,000 placed cells. With W = 12 the placed design has 49,168 cells without
taps (place-w12). This run repeats the flow with W = 11 from a copy of the
package, with every other input unchanged, to see the other side.

============  ================  =================
              W = 12            W = 11
============  ================  =================
synthesis     50,664 cells      46,616 cells
placed        49,168 (+3,460    45,331 (+3,394
              taps)             taps)
SS setup WNS  +46.1 ps          +36.2 ps
FF hold WNS   -11.3 ps          -10.8 ps
============  ================  =================

W = 12 is 832 cells from 50,000 and W = 11 is 4,669 away, so W stays at 12.
Clock-tree and hold buffers will add to both, which moves W = 12 slightly
above 50,000 and leaves W = 11 further below. Setup was met either way, so
timing did not decide it.

.. ============================================================================
.. reference_workload.rst  Reference workload of the line deadline
.. ============================================================================

============================
Adak-DLE Reference Workload
============================

1 Reference Workload
====================

The reference workload is a full display list of 1,024 words and a glyph set
in bitmap memory, shown while the host writes bitmap memory at the full SPI
rate. Its busiest line is line 6, which carries 6,584 blended pixel writes:
2,199 antialiased point and line writes, 3,200 bitmap texels of glyphs drawn
at an advance below their width, and 1,185 rectangle writes. The points
overlap their neighbours. The rest of the list consists of primitives that
miss the busy lines. The workload is stated for four pixel lanes.

The line deadline of the Adak-DLE Specification, section 5, is measured on
this workload. The counts below were taken from the reference model, which
follows the pixel rules of the Adak-DLE Interface Specification exactly.

1.1 Bitmap Memory
-----------------

The glyph set holds 16 glyphs in format L4, each 10 pixels wide and 16 rows
high, with a stride of 5 bytes. Glyph g (0 to 15) starts at byte 80g, so the
set fills bytes 0 to 1,279. The 4-bit texel of glyph g at column u and row v
is::

   t(g, u, v) = (7g + 3u + 5v + uv) mod 16

Byte 80g + 5v + b holds t(g, 2b, v) in bits [7:4] and t(g, 2b+1, v) in bits
[3:0]. The host writes the set as 320 little-endian words from 0x010000.

Bytes 8,192 to 16,383 are not drawn from. The host streams writes into them
while the workload is shown (section 2).

1.2 Display List
----------------

The list is made of the sections in the following table, in list order.
Coordinates are in 1/16 pixel, and Y0 = 96 is the top of line 6.

===========  =====  ==================================================================
Words        Count  Content
===========  =====  ==================================================================
0 to 4       5      COLOR_RGB 0x203040, BEGIN RECTS, VERTEX (0, 0), VERTEX (12800,
                    7680), END: the full-screen background
5 to 184     180    36 miss rectangles, salt 1
185 to 195   11     COLOR_RGB 0xF0C020, COLOR_A 200, LINE_WIDTH 12, BEGIN LINES,
                    VERTEX (-16, Y0+2), VERTEX (12816, Y0+14), LINE_WIDTH 20,
                    COLOR_RGB 0x40E0F0, VERTEX (0, Y0+13), VERTEX (12800, Y0+3), END
196 to 254   59     11 miss rectangles and 4 COLOR_A words, salt 400
255 to 359   105    POINT_SIZE 40, COLOR_RGB 0xFF4080, COLOR_A 255, BEGIN POINTS,
                    100 vertices (64k+37, Y0+11) for k = 0 to 99, END
360 to 374   15     COLOR_RGB 0x80FF80, COLOR_A 128, BEGIN RECTS, for k = 0 to 4 the
                    pair VERTEX (16(410+78k)+4, Y0-40), VERTEX (16(486+78k)+12,
                    Y0+72), END, COLOR_A 255
375 to 1022  648    BITMAP_LAYOUT L4 stride 5, BITMAP_SIZE 10 x 16, BEGIN BITMAPS,
                    four glyph rows, END
1023         1      DISPLAY
===========  =====  ==================================================================

Glyph row r (0 to 3) is one COLOR_RGB word with the value
0xE0E0E0 - r x 0x302010, followed by 80 pairs of words for the columns
c = 0 to 79: BITMAP_SOURCE 80g with g = (13c + 7r) mod 16, then
VERTEX (128c, 16(4r - 6)). The glyphs stand 8 pixels apart, so each one
overlaps its neighbour by 2 columns. The rows start at lines -6, -2, 2 and 6,
so all four cover lines 6 to 9.

A miss section of n words with salt s is built as follows, with i counting
its words from 0. While at least 5 words remain, the next five are
COLOR_RGB ((0x010203 (s+i)) mod 2\ :sup:`24`), BEGIN RECTS,
VERTEX (16x+5, 16y+3), VERTEX (16x+300, 16y+40) and END, with
x = 37(s+i) mod 760 and y = 200 + 11(s+i) mod 260, and i advances by 5.
Each remaining word is COLOR_A ((s+i) mod 256). Every miss rectangle lies
between lines 200 and 461.

1.3 Load of the Busy Lines
--------------------------

The writes of the heaviest lines are given in the following table. A write
is a pixel with non-zero coverage that passes the scissor. Groups are
counted over the span columns of the Adak-DLE Specification, section 2,
with the columns of a line taken where its coverage is non-zero, so the
group count is a lower bound for a line's drawing cycles.

====  ======  ============  ======  =========  ======
Line  Writes  Antialiased   Texels  Rectangle  Groups
====  ======  ============  ======  =========  ======
5     5,555   1,970         2,400   1,185      1,687
6     6,584   2,199         3,200   1,185      1,959
7     6,384   1,999         3,200   1,185      1,909
8     4,885   500           3,200   1,185      1,559
====  ======  ============  ======  =========  ======

Every line fetches all 1,024 words. The words that miss a line sit behind the
background and the two long lines, which keep the span queue busy while they
are fetched.

2 Measurement
=============

The testbench run ``test=workload`` measures the workload as follows:

1. The chip is reset, IRQ_ENABLE is set to UNDERRUN alone and CLEAR_COLOR to 0.
2. The glyph set and the 1,024 list words are written and spot-checked.
3. LINE_CYCLES is written, which clears its maximum, and the display is
   enabled at the reset timing.
4. From the enable on, the host writes bitmap memory from byte 8,192 in
   bursts of 128 words with chip select high for 40 to 73 ns between
   bursts, which is the full rate of a 30 MHz SCLK less the command and
   address of each burst.
5. Lines 0 to 11 are compared with the model on every pixel, and ``irq``
   must stay low.
6. The stream stops, LINE_CYCLES is read, and its MAX field is printed as
   ``FIGURE line_cycles N``. The last burst and the glyph set are read back.

The run also prints ``FIGURE workload_start_ns`` and ``FIGURE
workload_end_ns``, which bound the window of the switching activity for
power analysis.

The result on the RTL is given in the following table.

=====================  =============  ========
Figure                 Limit          Measured
=====================  =============  ========
line_cycles            3,260 at most  2,032
underrun lines         0              0
pixels off the model   0              0
=====================  =============  ========

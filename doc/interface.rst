.. ============================================================================
.. interface.rst  Ports, host protocol, registers and pixel rules
.. ============================================================================

=================================
Adak-DLE Interface Specification
=================================

1 Design
========

Adak-DLE drives an 800x480 panel over an 18-bit RGB interface without a frame
buffer. The host writes a display list of up to 1,024 commands, bitmap data
and registers over a quad-SPI port. For every scanline the chip replays the
whole list, draws the primitives that touch the line into a line buffer and
sends the finished line to the panel with its sync signals and the forwarded
pixel clock. An interrupt output reports underruns, refused host accesses and
the end of the memory self-test.

The core clock, the pixel clock and the SPI clock enter on their own pads and
are mutually asynchronous. This document gives everything that can be seen at
the ports, fully enough to verify the chip from them. The internal design is
described in the Adak-DLE Specification.

2 Ports
=======

The 34 signal ports are listed in the following table. Outputs use 16 mA
pads. The panel outputs (RGB, syncs, ``lcd_de``, ``lcd_pclk``) and ``irq``
are specified into 10 pF, and each ``spi_io`` line into 5 pF, the host's pin
and trace. The core supply is 1.2 V (1.08 V to
1.32 V) and the pad supply 3.3 V (3.0 V to 3.6 V).

.. list-table::
   :header-rows: 1
   :widths: 16 8 18 8 50

   * - Port
     - Dir
     - Pad cell
     - Side
     - Function
   * - ``clk_core``
     - in
     - sg13g2_IOPadIn
     - north
     - Core clock, 115 MHz, or 103 MHz (section 2.1). Scan clock at
       25 MHz in test mode.
   * - ``clk_pix``
     - in
     - sg13g2_IOPadIn
     - north
     - Pixel clock, at most 33.3 MHz.
   * - ``spi_sclk``
     - in
     - sg13g2_IOPadIn
     - north
     - SPI clock, at most 30 MHz, SPI mode 0.
   * - ``spi_cs_n``
     - in
     - sg13g2_IOPadIn
     - west
     - SPI chip select, active low.
   * - ``spi_io[3:0]``
     - inout
     - sg13g2_IOPadInOut16mA
     - west
     - SPI data, four bits per edge. Scan input of chain k on ``spi_io[k]``
       in test mode.
   * - ``irq``
     - out
     - sg13g2_IOPadOut16mA
     - west
     - Interrupt, active high, level.
   * - ``rst_n``
     - in
     - sg13g2_IOPadIn
     - west
     - Chip reset, active low, asynchronous.
   * - ``test_mode``
     - in
     - sg13g2_IOPadIn
     - west
     - 0 in use. 1 selects scan (see Adak-DLE Test Modes).
   * - ``scan_en``
     - in
     - sg13g2_IOPadIn
     - west
     - Scan shift enable. 0 in use.
   * - ``lcd_r[5:0]``
     - out
     - sg13g2_IOPadOut16mA
     - south
     - Red, bits 7 to 2 of the pixel. Scan output of chain k on
       ``lcd_r[k]`` in test mode.
   * - ``lcd_g[5:0]``
     - out
     - sg13g2_IOPadOut16mA
     - south, east
     - Green, bits 7 to 2. ``lcd_g[4:0]`` south, ``lcd_g[5]`` east.
   * - ``lcd_b[5:0]``
     - out
     - sg13g2_IOPadOut16mA
     - east
     - Blue, bits 7 to 2.
   * - ``lcd_pclk``
     - out
     - sg13g2_IOPadOut16mA
     - east
     - Forwarded ``clk_pix``, same polarity.
   * - ``lcd_hsync``
     - out
     - sg13g2_IOPadOut16mA
     - east
     - Horizontal sync, polarity from ``CTRL.HSYNC_POL``.
   * - ``lcd_vsync``
     - out
     - sg13g2_IOPadOut16mA
     - east
     - Vertical sync, polarity from ``CTRL.VSYNC_POL``.
   * - ``lcd_de``
     - out
     - sg13g2_IOPadOut16mA
     - east
     - Data enable, high for the 800 active pixels of the 480 active lines.

While ``rst_n`` is low, ``spi_io`` is not driven, ``irq``, ``lcd_de`` and the
colour outputs are 0, the syncs are high (inactive at the reset polarity) and
``lcd_pclk`` follows ``clk_pix``. The board ties ``test_mode`` and
``scan_en`` low.

2.1 Core Clock
--------------

Release 2.0 is specified with ``clk_core`` at 115 MHz (8.696 ns). It also
runs at the 103 MHz (9.708 ns) of release 1.3, for example on a board made
for 1.3. Every figure in ``clk_core`` cycles holds at both frequencies, and
where such a figure is also given as a time, the times at 115 MHz and at
103 MHz are given together. The pixel and SPI clocks are the same for both.

3 Host Port
===========

3.1 Transfers
-------------

The host port is a quad SPI target in mode 0. ``spi_sclk`` idles low, both
directions use four bits per rising edge, the most significant nibble comes
first and ``spi_io[3]`` carries the most significant bit of a nibble. The
rising edges of ``spi_sclk`` after ``spi_cs_n`` falls are numbered from 1.

A transfer begins with a command byte on edges 1 and 2 and a 24-bit byte
address on edges 3 to 8. Address bits [1:0] are ignored, so every access is a
32-bit word. The commands are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - Command
     - Code
     - Data phase
   * - WRITE
     - 0x02
     - Words follow from edge 9, eight nibbles each. Word n is complete at
       edge 16 + 8n and is written to address + 4n. A partial word at the
       rise of ``spi_cs_n`` is discarded.
   * - READ
     - 0x0B
     - Edges 9 to 16 are dummy cycles. Nibble k of word n is launched on
       edge 16 + 8n + k and sampled by the host on the next rising edge.
       Word n is read from address + 4n, and words follow without gaps until
       ``spi_cs_n`` rises.
   * - other
     - any
     - The rest of the transfer is ignored and ``spi_io`` is not driven.

The chip drives ``spi_io`` only in an accepted READ, from the launch on edge
16 until ``spi_cs_n`` rises. The host must release ``spi_io`` before edge 16.
Addresses wrap at 2\ :sup:`24`.

3.2 Timing
----------

The timing at the pins is given in the following table. Input delays are
measured from the rising edge of ``spi_sclk`` at its pin. Each ``spi_io``
line is loaded with 5 pF (the host's pin and trace), and the host drives it
with an edge (10% to 90%) of at most 1.0 ns at the chip's pin.

===========================================================  =======  =======
Parameter                                                    Min      Max
===========================================================  =======  =======
``spi_sclk`` frequency                                                30 MHz
``spi_sclk`` duty cycle                                      40%      60%
``spi_io`` and ``spi_cs_n`` input delay after a rising edge  0 ns     13 ns
``spi_io`` output delay after the launching rising edge      0 ns     18.3 ns
``spi_cs_n`` fall to edge 1                                  20.3 ns
``spi_cs_n`` rise after the last rising edge                 0 ns
``spi_cs_n`` high time                                       33.3 ns
``spi_cs_n`` rise to ``spi_io`` released                              33.3 ns
``spi_io`` input transition at the pin, driven by the host            1.0 ns
``spi_io`` load, host pin and trace                                   5 pF
===========================================================  =======  =======

The output delay leaves the host 15 ns before the next rising edge at 30 MHz.

3.3 Chip Select and Core Readiness
----------------------------------

``spi_cs_n`` high resets only the command, address, bit count and output
enables of the SPI target. The host may raise ``spi_cs_n`` at any time after
the last edge it needs. A word is accepted on the rising edge that samples
its last nibble, so it lands even when ``spi_cs_n`` rises right after that
edge and ``spi_sclk`` stops. A READ requests its first word on edge 8, so a
READ that ends after edge 8 still reads that word.

A transfer is accepted only when the core logic is out of reset. A
two-flop synchronizer clocked by ``spi_sclk`` samples a core-ready level on
edge 1, and the SPI target decides on edge 3 from that sample. The transfer
is accepted if the core was ready at edge 1 and refused if it was not. When
the core becomes ready within one SCLK period of edge 1, either outcome can
occur, but it applies to the whole transfer. A refused transfer writes
nothing, drives nothing and changes no status.

After ``rst_n`` rises, the SPI target ignores every transfer until
``spi_cs_n`` has been high, so a transfer that was running when the reset
ended is ignored to its end. The chip watches ``spi_cs_n`` through a
synchronizer on ``clk_core`` and includes it in the core-ready level, so
the core is ready three ``clk_core`` cycles after ``rst_n`` rises when
``spi_cs_n`` is high at the first ``clk_core`` edge after the rise, and
otherwise three cycles after ``spi_cs_n`` next rises. A transfer whose edge 1 comes at least four ``clk_core`` cycles
after that point is accepted.

3.4 Address Map
---------------

The host sees the byte addresses in the following table.

====================  =============  ==================================
Range                 Target         Access
====================  =============  ==================================
0x000000 to 0x000FFF  display list   read and write, word i at 4i
0x010000 to 0x013FFF  bitmap memory  read and write, 16 KB
0x020000 to 0x0200FF  registers      as in section 4
any other address     none           writes are dropped, reads return 0
====================  =============  ==================================

3.5 Latency and Order
---------------------

The core executes host accesses in the order of the SPI transfers. A write
takes effect at most 8 ``clk_core`` cycles after the edge that completes it.
A read serves only after every write completed before the read's command
byte, so a read returns the data of earlier writes without any delay by the
host. The value returned for a word is sampled at one core cycle between the
edge that completes the address (for word 0) or launches the previous word's
first nibble (for later words) and the launch of its own first nibble. The
target reads one word ahead, so a READ may read one word beyond the last word
it sends. If a word is not back from the core by its launch, which happens
only with ``clk_core`` below 103 MHz, that word and the rest of the transfer
read as zero. Writes pass a queue of four words, and with ``clk_core`` that
slow or stopped, words of a longer write that find the queue full are lost
without HOST_ERR. Reads have no side effect except the HOST_ERR status of section 5.

4 Registers
===========

4.1 Register Map
----------------

The registers are 32 bits wide at 0x020000 plus the offset in the following
table. Unused offsets and unused bits read 0 and ignore writes.

======  ===========  ======  ==========  ==========================================
Offset  Name         Access  Reset       Content
======  ===========  ======  ==========  ==========================================
0x00    ID           RO      0xADA4D1E0  chip identifier
0x04    CTRL         RW      0x00000000  display, resets and sync polarity
0x08    STATUS       mixed   0x00000000  sticky errors, BIST, display state, line
0x0C    IRQ_ENABLE   RW      0x00000000  interrupt enables
0x10    CLEAR_COLOR  RW      0x00000000  line buffer background, RGB888
0x14    BIST_CTRL    WO      0x00000000  BIST start
0x18    BIST_RESULT  RO      0x00000000  fail flag per macro, done
0x1C    LINE_CYCLES  mixed   0x00000000  engine cycles of the last and longest line
0x20    H_TOTAL      RW      0x00000420  pixel clocks per line (1,056)
0x24    H_SYNC       RW      0x03C80348  hsync start 840 and end 968
0x28    V_TOTAL      RW      0x0000020D  lines per frame (525)
0x2C    V_SYNC       RW      0x01F001ED  vsync start 493 and end 496
======  ===========  ======  ==========  ==========================================

4.2 Fields
----------

The fields are listed in the following table.

===========  =====  ==============  ======  ============================================
Register     Bits   Field           Access  Function
===========  =====  ==============  ======  ============================================
CTRL         0      DISPLAY_EN      RW      enable the display
CTRL         1      ENGINE_RESET    RW      hold the render engine in reset
CTRL         2      SCANOUT_RESET   RW      hold the scanout in reset
CTRL         3      HSYNC_POL       RW      0 active low, 1 active high
CTRL         4      VSYNC_POL       RW      0 active low, 1 active high
STATUS       0      UNDERRUN        W1C     a started line was not finished in time
STATUS       1      HOST_ERR        W1C     a host access was refused
STATUS       2      BIST_BUSY       RO      BIST entry, march or exit in progress
STATUS       3      BIST_DONE       RO      BIST finished, cleared when BIST starts
STATUS       4      BIST_FAIL       RO      OR of the fail flags
STATUS       5      CLEAR_BUSY      RO      a clear-only pass is running
STATUS       6      DISPLAY_ACTIVE  RO      the pixel side runs the display
STATUS       24:16  LINE            RO      last line number started by the engine
IRQ_ENABLE   0      UNDERRUN        RW      enable for STATUS.UNDERRUN
IRQ_ENABLE   1      HOST_ERR        RW      enable for STATUS.HOST_ERR
IRQ_ENABLE   2      BIST_DONE       RW      enable for STATUS.BIST_DONE
CLEAR_COLOR  23:0   RGB             RW      R [23:16], G [15:8], B [7:0]
BIST_CTRL    0      START           WO      writing 1 starts BIST, reads 0
BIST_RESULT  10:0   FAIL            RO      fail flag of each macro (section 9)
BIST_RESULT  16     DONE            RO      same as STATUS.BIST_DONE
LINE_CYCLES  11:0   LAST            RO      cycles of the last finished line
LINE_CYCLES  27:16  MAX             WC      largest LAST since this register was written
H_TOTAL      10:0   TOTAL           RW      pixel clocks per line
H_SYNC       10:0   START           RW      first pixel clock of hsync
H_SYNC       26:16  END             RW      first pixel clock after hsync
V_TOTAL      9:0    TOTAL           RW      lines per frame
V_SYNC       9:0    START           RW      first line of vsync
V_SYNC       25:16  END             RW      first line after vsync
===========  =====  ==============  ======  ============================================

``irq`` is the OR of UNDERRUN, HOST_ERR and BIST_DONE, each ANDed with its
enable. It is driven from a ``clk_core`` register. BIST_DONE is a level, so
its interrupt stays asserted until the enable is cleared or BIST starts
again.

4.3 Access Rules
----------------

A W1C bit is cleared by writing 1, and a WC field by any write. When a
status event and a clearing write fall in the same core cycle, the bit stays
set, and a line that finishes in the cycle of a write to LINE_CYCLES
becomes the first value of the new maximum. LINE_CYCLES counts the
``clk_core`` cycles from the cycle in which the engine starts a line to the
cycle in which it finishes the line, both included. A line is finished when
its list has been read to the end and its last line-buffer write is done. A line that is abandoned
does not update it. A line of more than 4,095 cycles reads as 4,095.

The timing registers (H_TOTAL, H_SYNC, V_TOTAL, V_SYNC) accept a write only
while CTRL.DISPLAY_EN and STATUS.DISPLAY_ACTIVE are both 0. Otherwise the
write is dropped and HOST_ERR is set. After writing DISPLAY_EN to 0 the host
must therefore wait for DISPLAY_ACTIVE to read 0, up to one line, or two
where the write lands in the last 4 pixel clocks of a line (section 8.2),
before it writes a timing register. The values must satisfy
800 < H_SYNC.START < H_SYNC.END <= H_TOTAL and
480 < V_SYNC.START < V_SYNC.END <= V_TOTAL. Other values give an undefined
panel timing but never stop the chip, and a legal value written later
restores it. The line deadline holds for an H_TOTAL of at least 1,056 at a
pixel clock of 33.3 MHz.

HSYNC_POL and VSYNC_POL pass through a two-flop synchronizer into the pixel
domain and take effect within 3 pixel clocks, also while the display runs. The effect
of CLEAR_COLOR is defined in section 8.4, and the effects of the other CTRL
bits in sections 8 and 10.

5 Memories Seen by the Host
===========================

The display list is one bank of 1,024 words. List word i is at byte address
4i and holds the command of section 6.

The bitmap memory holds 16 KB. Bitmap byte b is bits [8(b mod 4)+7 : 8(b mod
4)] of the host word at address 0x010000 + 4(b div 4), so host words are
little endian. Inside, the bytes 8w to 8w+7 form 64-bit word w, which is
stored in bank (w mod 2) at address w div 2.

The line buffers cannot be reached by the host.

The memories are undefined at power-up. No reset clears them. A write to a
macro in the clock cycle in which ``rst_n`` asserts can corrupt one word of
that macro, so the host finishes its transfers before asserting ``rst_n`` if
it relies on the contents. A BIST run that passes leaves every word at zero,
so the list then reads as a single DISPLAY command. After a failing run the
contents are undefined.

From the core cycle in which the BIST start is executed until STATUS.BIST_BUSY
falls, a host write to the list or bitmap memory is dropped, a read of them
returns 0, and both set HOST_ERR, the word read ahead (section 3.5)
included. Register accesses are served throughout.

6 Display List
==============

6.1 Command Words
-----------------

Every list word is one command. Bits [31:30] select the format in the
following table.

============  =======  =============================================
Bits [31:30]  Command  Fields
============  =======  =============================================
01            VERTEX   x [29:15] and y [14:0], signed, in 1/16 pixel
00            opcode   opcode [29:24], fields in bits [23:0]
10, 11        NOP      none
============  =======  =============================================

The opcodes, their fields and the state values that apply at the start of
every line are listed in the following table. Bits outside the fields are
ignored.

======  =============  ====================================  ==============================
Opcode  Name           Fields                                Value at line start
======  =============  ====================================  ==============================
0x00    DISPLAY        end of list
0x01    COLOR_RGB      r [23:16], g [15:8], b [7:0]          255, 255, 255
0x02    COLOR_A        a [7:0]                               255
0x03    POINT_SIZE     radius R [12:0], 1/16 pixel           16
0x04    LINE_WIDTH     half width W [11:0], 1/16 pixel       16
0x05    SCISSOR_XY     x [21:11], y [10:0], pixels           0, 0
0x06    SCISSOR_SIZE   w [23:12], h [11:0], pixels           2048, 2048
0x07    STENCIL_FUNC   func [18:16], ref [15:8], mask [7:0]  ALWAYS, 0, 255
0x08    STENCIL_OP     sfail [5:3], spass [2:0]              KEEP, KEEP
0x09    BLEND_FUNC     src [5:3], dst [2:0]                  SRC_ALPHA, ONE_MINUS_SRC_ALPHA
0x0A    BITMAP_SOURCE  byte address [13:0]                   0
0x0B    BITMAP_LAYOUT  format [23:20], stride bytes [11:0]   L8, 0
0x0C    BITMAP_SIZE    width [21:11], height [10:0], pixels  0, 0
0x0D    BEGIN          primitive [2:0]                       none
0x0E    END            end of the primitive
other   NOP
======  =============  ====================================  ==============================

The BEGIN primitive codes are 1 BITMAPS, 2 POINTS, 3 LINES and 4 RECTS. Other
codes start no primitive, so the vertices that follow are ignored.

The enumerated fields are coded as in the following table.

============  ====================================================================
Field         Codes
============  ====================================================================
func          0 NEVER, 1 LESS, 2 LEQUAL, 3 GREATER, 4 GEQUAL, 5 EQUAL, 6 NOTEQUAL,
              7 ALWAYS
sfail, spass  0 ZERO, 1 KEEP, 2 REPLACE, 3 INCR, 4 DECR, 5 INVERT, 6 and 7 KEEP
src, dst      0 ZERO, 1 ONE, 2 SRC_ALPHA, 3 ONE_MINUS_SRC_ALPHA, 4 to 7 ZERO
format        0 L1, 1 L2, 2 L4, 3 L8, 4 RGB565, 5 ARGB1555, 6 ARGB4, 7 to 15 none
============  ====================================================================

6.2 Replay
----------

Every line replays the list from word 0 to the first DISPLAY or to word 1023
included, with the state reset to the values above. State commands take
effect for the vertices that follow them, also inside BEGIN and END.

A VERTEX outside BEGIN and END is ignored. For POINTS and BITMAPS each vertex
is one primitive (a point centre or a bitmap origin). LINES and RECTS take
their vertices in pairs, and each pair is one primitive. A primitive uses the
state in effect when its last vertex is read. An unpaired vertex is dropped at
END, at BEGIN and at the end of the list. A BEGIN inside BEGIN and END
replaces the primitive type.

Primitives are applied in list order. One primitive covers each pixel at most
once, so its pixels are independent of one another.

7 Pixel Arithmetic
==================

The arithmetic below is bit exact. The reference model follows it, and the
chip must match the model on every pixel.

7.1 Conventions
---------------

Pixel (X, Y) has its centre at (16X+8, 16Y+8) in 1/16 pixel. The active
pixels are X from 0 to 799 and Y from 0 to 479, and only they are drawn. All
values are integers, ``>>`` is an arithmetic shift (rounding toward minus
infinity) and ``clamp(v, lo, hi)`` limits v to the range. The product of two
8-bit values scaled to 8 bits is::

   mul8(a, b) = (t + (t >> 8)) >> 8,   with t = a*b + 128

which equals a*b/255 rounded to the nearest integer.

7.2 Coverage
------------

Each primitive gives every pixel a coverage from 0 to 255.

For RECTS with vertices (xa, ya) and (xb, yb), the corners are ordered first
(x0 = min(xa, xb), x1 = max(xa, xb), and y0, y1 likewise)::

   cx  = clamp(min(16X+16, x1) - max(16X, x0), 0, 16)
   cy  = clamp(min(16Y+16, y1) - max(16Y, y0), 0, 16)
   cov = min(cx*cy, 255)

For LINES from A = (xa, ya) to B = (xb, yb) with half width W, let
ex = xb - xa and ey = yb - ya. A line with ex = ey = 0 draws nothing. A line
with \|ex\| >= \|ey\| is x-major, and one with \|ey\| > \|ex\| is y-major.
The slope S is the quotient truncated toward zero::

   x-major:  S   = trunc(ey*65536 / ex)
             yl  = ya + (((16X+8 - xa) * S) >> 16)
             dv  = |16Y+8 - yl|
             ce  = clamp(min(16X+16, max(xa, xb)) - max(16X, min(xa, xb)), 0, 16)

   y-major:  S   = trunc(ex*65536 / ey)
             xl  = xa + (((16Y+8 - ya) * S) >> 16)
             dv  = |16X+8 - xl|
             ce  = clamp(min(16Y+16, max(ya, yb)) - max(16Y, min(ya, yb)), 0, 16)

   both:     cd  = clamp(W + 8 - dv, 0, 16)
             cov = min(cd*ce, 255)

For POINTS with centre (cx, cy) and radius R::

   dx    = 16X+8 - cx,   dy = 16Y+8 - cy,   q = dx*dx + dy*dy
   outer = (R+8)^2
   inner = (R-8)^2 if R >= 8, else 0
   K     = floor(16711680 / (outer - inner))
   cov   = 255                                  if q <= inner
           0                                    if q >= outer
           min(255, ((outer - q) * K) >> 16)    otherwise

For BITMAPS the vertex (vx, vy) gives the origin bx = vx >> 4, by = vy >> 4
in whole pixels. The pixel is inside when 0 <= X - bx < width and
0 <= Y - by < height, and then u = X - bx and v = Y - by. The coverage is 255
inside and 0 outside. Formats 7 to 15 give coverage 0.

7.3 Bitmap Texels
-----------------

The texel sizes are 1, 2, 4, 8, 16, 16 and 16 bits for formats 0 to 6. The
texel of (u, v) starts at the bit address::

   (8*(src + v*stride) + u*bpp) mod 131072

where src is the BITMAP_SOURCE byte address, stride the BITMAP_LAYOUT stride
and 131072 the number of bits in the memory. Within a byte the first L1, L2
or L4 texel takes the most significant bits. A 16-bit texel is little endian,
with the byte at the lower address in bits [7:0], and it may start at any
byte. Its high byte wraps to byte 0 after byte 16383.

The texel is unpacked to ARGB8888 as in the following table. The source colour
C and source alpha A_src of the blend come from it.

========  ============================  ============
Format    A_src                         C
========  ============================  ============
L1        0 or 255                      COLOR_RGB
L2        value * 85                    COLOR_RGB
L4        value * 17                    COLOR_RGB
L8        value                         COLOR_RGB
RGB565    255                           texel colour
ARGB1555  255 if bit 15 is set, else 0  texel colour
ARGB4     bits [15:12] * 17             texel colour
========  ============================  ============

The texel colour channels are widened as follows. A 5-bit channel c5 becomes
(c5 << 3) \| (c5 >> 2) and a 6-bit channel c6 becomes (c6 << 2) \| (c6 >> 4).
RGB565 holds R [15:11], G [10:5], B [4:0]. ARGB1555 holds R [14:10],
G [9:5], B [4:0]. ARGB4 holds R [11:8], G [7:4], B [3:0], and each nibble is
multiplied by 17.

7.4 Pixel Operations
--------------------

A pixel whose coverage is 0 is not touched, not even its stencil. Every other
pixel passes three steps in order.

1. Scissor. The end column x1 = (sx + sw) mod 4096 and the end row
   y1 = (sy + sh) mod 4096 are formed in 12 bits. The pixel passes when
   sx <= X < x1 and sy <= Y < y1. A pixel that fails is not touched. A host
   keeps sx + sw and sy + sh below 4096 to avoid the wrap.

2. Stencil test. The test is ``(ref & mask) FUNC (stencil & mask)``, with the
   stencil of the pixel's line-buffer word on the right. If it fails, the
   stencil becomes op(sfail) and the colour is kept. If it passes, the stencil
   becomes op(spass) and step 3 follows. The operations write all 8 bits:
   ZERO gives 0, KEEP the old value, REPLACE ref, INCR adds 1 up to 255, DECR
   subtracts 1 down to 0, and INVERT gives the bitwise complement. The mask
   applies to the test only.

3. Blend. With COLOR_A = a_c, coverage cov and the line-buffer colour D::

      a      = mul8(mul8(A_src, a_c), cov)
      f(ZERO) = 0,  f(ONE) = 255,  f(SRC_ALPHA) = a,  f(ONE_MINUS_SRC_ALPHA) = 255 - a
      out    = min(255, mul8(C, f(src)) + mul8(D, f(dst)))   for each of R, G, B

   A_src is 255 and C is COLOR_RGB for points, lines and rectangles. For
   bitmaps they come from section 7.3.

Each line starts with CLEAR_COLOR and stencil 0 in every pixel (section 8.4).

8 Panel Timing and Line Handshake
=================================

8.1 Counters and Outputs
------------------------

The pixel side counts h from 0 to H_TOTAL - 1 and v from 0 to V_TOTAL - 1 on
``clk_pix``. For each count it sets ``lcd_de`` when h < 800 and v < 480, the
colour outputs to bits [7:2] of the pixel (X = h, Y = v) while ``lcd_de`` is
high and to 0 otherwise, ``lcd_hsync`` active while
H_SYNC.START <= h < H_SYNC.END, and ``lcd_vsync`` active while
V_SYNC.START <= v < V_SYNC.END. All of them change on the same rising edge of
``clk_pix``.

The outputs are valid at the pins at most 16.5 ns after the rising edge of
``lcd_pclk`` at its pin and do not change before that edge, with 10 pF on
every pin. The panel samples on the next rising edge of ``lcd_pclk``, which
leaves it 13.5 ns. At the reset values a line lasts 31.71 us and a frame
16.65 ms (60.06 Hz).

8.2 Enable and Disable
----------------------

When DISPLAY_EN is written to 1, the core abandons any line the engine is
drawing, clears both line buffers and sends the enable to the pixel side.
CLEAR_BUSY is 1 for 201 core cycles, one in which the pass is taken up and
200 in which it writes. The pixel side starts its counters at
h = 0, v = V_TOTAL - 2 and sets DISPLAY_ACTIVE. The pins start that count
within 2 ``clk_core`` and 4 ``clk_pix`` cycles after the enable takes effect,
or after DISPLAY_ACTIVE falls for an enable that waits, and DISPLAY_ACTIVE
rises 1 to 3 ``clk_core`` cycles after the ``clk_pix`` edge before that one.
The first line token then starts the engine on line 0, which is the first
line shown.

When DISPLAY_EN is written to 0, the engine abandons its line and the core
takes no further line token, so no line is started and UNDERRUN is not set.
The pixel side finishes the current line, pixels and syncs included, and
then stops with ``lcd_de`` and the colour outputs at 0 and the syncs
inactive. The next enable starts it at h = 0, v = V_TOTAL - 2. A write that takes effect in the
last 4 pixel clocks of a line can let the pixel side send the next line in
full before it stops. DISPLAY_ACTIVE stays 1 until the last pixel clock of
that line starts and falls within 3 core cycles after it, as the scanout
stops and its pixel FIFO is emptied. The stop needs ``clk_pix`` running, and
SCANOUT_RESET stops the scanout without it (section 10.5). An enable written
while DISPLAY_ACTIVE is still 1 waits until it has fallen, so every enable
starts a full frame from the same state. A disable that takes effect before
DISPLAY_ACTIVE rises cancels the start, and the panel stays blank.

Releases 1.0 to 1.3 stopped the pixel side as soon as DISPLAY_EN was 0, so
the panel saw the current line cut short and DISPLAY_ACTIVE fell within a
few core cycles of the write. A host written for them that writes the
timing registers right after a disable must wait for DISPLAY_ACTIVE on
release 2.0.

8.3 Line Token
--------------

At h = 792 of every line v, eight pixel clocks before the end of the active
line, the pixel side sends one line token carrying next = (v + 1) mod
V_TOTAL, held stable for the whole line. The lead of eight clocks lets the
first word of the next line reach the pixel FIFO before h = 0 at the
shortest legal H_TOTAL of 803, and the last word of the current line has
then long been read from its buffer. On the token the
core does the following, in this order:

1. If the line in the render buffer was started by the engine, is active
   (below 480) and is not finished, the line is an underrun. The engine
   abandons it, UNDERRUN is set, the line is shown as CLEAR_COLOR and its
   buffer is cleared by a clear-only pass, during which CLEAR_BUSY is 1 for
   205 core cycles.
2. The render and display buffers swap.
3. If next < 480, the scanout reads line next from the display buffer, or
   sends CLEAR_COLOR for a line that was not finished.
4. If m = (next + 1) mod V_TOTAL is below 480, the engine starts line m in
   the render buffer. The start waits while the engine is held in reset or
   a clear pass over the render buffer is pending or running (section
   10.4).

A line that a reset abandoned is handled as an underrun but does not set
UNDERRUN. A line that the engine did not start is shown as CLEAR_COLOR. The
engine has one line period, less the token's synchronization, for each line. During BIST no tokens are taken
and UNDERRUN is never set.

8.4 Background Colour
---------------------

The scanout clears each display-buffer word after reading it, so the buffer
is clean when it becomes the render buffer at the next token. CLEAR_COLOR is
sampled at every line token, and the sampled value is written by every clear
of that line period and sent for an underrun line and for a line that the
engine did not start. A clear-only pass after an
underrun uses the value sampled at that token. The background of line m is
therefore the value sampled at the token at which the scanout reads line
m - 2. Lines 0 and 1 follow lines that are not read, so each keeps the value
of its buffer's last clear.

While the scanout is stopped, the sample follows CLEAR_COLOR. The last value
before the core side starts, one core cycle after DISPLAY_ACTIVE rises, is
used by the clear-only pass over both buffers at a display start (section
8.2) and until the first token.

The token reaches the core through a two-flop synchronizer, so the sample
is taken within 5 core cycles after the ``clk_pix`` edge at which the pins
start h = 792. A write that lands in that window, or between the write of
DISPLAY_EN and the start of the core side, may take either value.

9 BIST over SPI
===============

BIST runs a March C- test on all 11 macros, through both ports of each
two-port macro, at the core clock. The host runs it as follows:

1. Optionally set IRQ_ENABLE.BIST_DONE.
2. Write 1 to BIST_CTRL.START. BIST_DONE clears and BIST_BUSY rises.
3. Wait until BIST_DONE is 1, by polling STATUS or by the interrupt. BIST
   finishes within 80,000 core cycles of the write, 696 us at 115 MHz and
   777 us at 103 MHz.
4. Read BIST_RESULT. Each set FAIL bit names a failing macro.

The FAIL bits are assigned as in the following table.

==========  =======================================
Bit         Macro
==========  =======================================
0           display list
1           bitmap bank 0 (even words)
2           bitmap bank 1 (odd words)
3 + 4b + l  line buffer b (0 or 1), lane l (0 to 3)
==========  =======================================

The run time follows from the March C- test. Its six elements, up(w0),
up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0) and up(r0), make ten
operations on each word, and BIST performs one operation per core cycle. All
macros march in parallel over one sequence of 1,024 word addresses, which the
list and bitmap macros fill. The line-buffer macros hold 256 words, and their
test through port A and port B ends within that sequence. The march therefore
lasts 10 x 1,024 = 10,240 core cycles (89.0 us at 115 MHz, 99.4 us at
103 MHz), and BIST_DONE does not rise earlier than 10,240 core cycles after
the START write takes effect. Entry and exit add to that time, within the
limit of step 3.

A START written while BIST_BUSY is 1 is ignored. BIST stops the engine and the
scanout at once, in mid-line if need be, and the panel is blank for the whole
run (``lcd_de`` and the colour outputs 0, syncs inactive, ``lcd_pclk``
running). DISPLAY_ACTIVE is 0 meanwhile. When BIST ends with DISPLAY_EN set,
the display starts again as on an enable (section 8.2). Host accesses during
BIST follow section 5.

10 Resets
=========

10.1 Reset Sources
------------------

Each reset can act alone. What each one resets is given in the following
table. No port or unit accepts a transfer while the logic behind it is in
reset.

.. list-table::
   :header-rows: 1
   :widths: 16 30 30 24

   * - Reset
     - Resets
     - Keeps
     - Minimum length
   * - ``rst_n`` low
     - Every register of the chip, asynchronously. The core and pixel
       domains are released through two-flop synchronizers.
     - Memory contents (section 5).
     - 20 ns
   * - ``spi_cs_n`` high
     - Command, address, bit count and output enables of the SPI target.
     - Host FIFO write side, read-request toggle, SPI-side synchronizers.
     - 33.3 ns
   * - CTRL.ENGINE_RESET
     - Fetch, setup, span queue, issue, coverage lanes, bitmap unit and blend
       lanes, for as long as the bit is 1. A line that the engine has
       started and not finished is abandoned (section 10.4).
     - Registers, host path, scanout.
     - 2 ``clk_core`` cycles
   * - CTRL.SCANOUT_RESET
     - Scanout core side and pixel side, both pointers of the pixel FIFO,
       panel counters. The engine's line is abandoned.
     - Registers, host path, timing registers.
     - 1 ``clk_core`` cycle

10.2 Chip Reset
---------------

``rst_n`` asserts every reset asynchronously, so no clock edge is needed
while it is low. Its minimum low time must carry the assertion to every
register. The terms are given in the following table, at the slow corner.

==============================================================  =======
Term                                                            Time
==============================================================  =======
Reset path from the pin to every register, bound by constraint  8.7 ns
Input pad, fall delay above rise delay                          1.0 ns
Minimum reset pulse width of a register                         0.9 ns
Sum                                                             10.6 ns
==============================================================  =======

The constraint bounds the reset path to one core period of 8.696 ns, which
the layout meets whatever clock the part runs at. The minimum is set at 20 ns
(2.3 core clock periods at 115 MHz, about two at 103 MHz) to keep a margin
above the sum. A register that needs a reset must be reset asynchronously,
through ``rst_n`` directly or through its domain's synchronized reset.

After ``rst_n`` rises, the core domain leaves reset within 3 ``clk_core``
cycles and the pixel domain within 3 ``clk_pix`` cycles. The first transfer
is accepted as section 3.3 gives: the core is ready three ``clk_core`` cycles
after the rise if ``spi_cs_n`` is high at the first ``clk_core`` edge after
it, and a transfer whose edge 1
comes at least four ``clk_core`` cycles after that point is accepted. A host
that keeps ``spi_cs_n`` high for 3 ``clk_core`` cycles after the rise and
starts edge 1 at least 7 ``clk_core`` cycles after it (60.9 ns at 115 MHz,
68 ns at 103 MHz) is always accepted. After ``rst_n`` the
display is disabled, and the first enable clears both line buffers.

10.3 Chip-Select Reset
----------------------

``spi_cs_n`` high resets the transfer state asynchronously, because
``spi_sclk`` does not run while the chip is not selected. Its minimum high
time covers the reset pulse at the target registers and the release of
``spi_io``. The reset must reach the transfer state only after the last
rising edge has been taken by the FIFO write side. That ordering is a timing
requirement of the layout, given in the Adak-DLE Specification, section 9.5.
In test mode the chip-select term is removed.

10.4 Engine Reset
-----------------

ENGINE_RESET is synchronous to ``clk_core``. It opens the lane clock gates
while it is 1, so the gated stages take the reset within 2 cycles. Writes
still in the blend pipeline are cancelled, except for the one in stage 6 in
the first reset cycle, which lands in a buffer that will be cleared.

The line start of section 8.3, step 4, is counted in core cycles from the
cycle T in which the core takes the synchronized token. The start is pending
from cycle T + 1. It is issued in the first cycle from T + 1 on in which all
of the following hold, and the engine takes it in the next cycle:

* ENGINE_RESET is 0.
* No clear pass over the render buffer is pending or running.
* The scanout is not stopping: SCANOUT_RESET is 0, DISPLAY_EN is 1, no
  BIST is starting and no line is being finished after DISPLAY_EN went to 0
  (sections 8.2, 9 and 10.5).
* The next token is not taken in the next cycle, so that a start is never
  taken in a token's own cycle.

Without a reset or a clear, the start is issued in cycle T + 1 and taken in
cycle T + 2. The outcome of an engine reset for the line m of that start is
given in the following table, by the cycles in which the bit is 1. T' is the
cycle in which the core takes the token of line m itself. Releases 1.3 and
2.0 behave as the table gives.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - ENGINE_RESET is 1
     - Line m
   * - Only while the start is pending, and for the last time in cycle
       T' - 3 or earlier
     - The start waits and is issued in the first cycle after the bit
       clears (with no clear pass pending). The line is shown drawn if the
       engine finishes it by its token, and as CLEAR_COLOR otherwise.
   * - In the cycle in which the engine takes the start, or in any later
       cycle up to the one in which the engine finishes line m
     - The engine drops the start or abandons the line. The line is shown
       as CLEAR_COLOR.
   * - Only after the engine has finished line m
     - The line is shown drawn.
   * - While the start is pending, in cycle T' - 2 or later
     - The line is not started and is shown as CLEAR_COLOR. The start of
       the next line waits as in the first row.
   * - During a clear pass over the render buffer
     - The start waits for the end of the pass and for the bit, whichever
       comes later.
   * - With SCANOUT_RESET, or while DISPLAY_EN goes to 0 or 1, including a
       single CTRL write that clears ENGINE_RESET and stops the scanout
     - The stop of the scanout drops any pending start (sections 8.2 and
       10.5), and the engine reset has no further effect on the lines that
       follow.

An engine reset never sets UNDERRUN: not for a line that it abandons, not
for a line whose start it delayed and that the engine does not finish by
its token, and not at a token that comes while the bit is 1. A line that
the engine has not finished at its token is abandoned and its buffer is
cleared as for an underrun (section 8.3, step 1). After the bit clears,
the engine starts the pending line, or else the line of the next token.

STATUS.LINE is loaded when the start is issued. If the bit rises in the
cycle in which the engine would take the start, the engine drops it and
STATUS.LINE still names line m.

The previous revision (releases 1.0 to 1.2) issued the start whatever the
value of the bit, and the engine dropped a start that it took while the
bit was 1. A reset in any cycle from T + 1 up to the cycle in which the
engine finished line m, the cycles of a pending start included, showed
line m as CLEAR_COLOR, even where the bit cleared before the start was
due. A start that was issued in the cycle in which SCANOUT_RESET rose or
DISPLAY_EN fell was taken by the engine ahead of the abandon. The first
paragraph of this section, the rule on UNDERRUN and the rule on
STATUS.LINE hold for every release.

10.5 Scanout Reset
------------------

SCANOUT_RESET holds the scanout's core side in reset and reaches the pixel
side through its own reset synchronizer. The pixel side resets both pointers
of the pixel FIFO and its counters, blanks the panel as when disabled and
clears DISPLAY_ACTIVE. The core side leaves reset only after it has seen the
pixel side enter reset and leave it again. The pixel side leaves reset on the
second ``clk_pix`` edge after the bit clears, so the whole reset ends at most
3 ``clk_pix`` and 4 ``clk_core`` cycles after the bit clears. A pulse of one
core cycle therefore resets both sides completely.

The reset also abandons the engine's line, and the engine starts no line until
a clear pass over both buffers has ended. If DISPLAY_EN is 1 when the reset
ends, the display starts again as on an enable (section 8.2).

11 Conflicts and Order
======================

The outcome where requests meet on one address or resource is given in the
following table. "Free" means the chip may take either order and the
testbench must accept both.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Requests
     - Outcome
   * - Host write to the list and fetch read of the list
     - The host has priority and the fetch waits one cycle. While a replay
       passes the written word, which value that line uses is free. Later
       lines use the new value.
   * - Host read of the list or bitmap memory and an engine read
     - The host has priority and the engine waits one cycle.
   * - Host write to the bitmap memory and a bitmap read
     - The host has priority and the bitmap group waits one cycle. Which
       value the pixels of the line in progress use is free. Later lines use
       the new value.
   * - Host write to a timing register while the display is enabled or still
       active
     - The write is dropped and HOST_ERR is set.
   * - Host write to CLEAR_COLOR
     - Takes effect at the next line token, or at the start while the
       scanout is stopped (section 8.4). Within the sampling window given
       there the order is free.
   * - Host write to HSYNC_POL or VSYNC_POL
     - Takes effect within 3 pixel clocks.
   * - Host access to the list or bitmap memory during BIST
     - Refused as in section 5, in the order of the SPI transfers relative
       to the START write.
   * - Status event and W1C write in one cycle
     - The bit stays set.
   * - Host read after host write
     - The read returns the written data (section 3.5).
   * - Engine writes and scanout clear on the line buffers
     - Never meet. The engine writes only the render buffer and the scanout
       only the display buffer, and a clear pass over both buffers runs only
       while the engine is held.
   * - Two pixel operations on one line-buffer word
     - Applied in list order (section 6.2).
   * - ``rst_n`` during a transfer
     - The transfer is ignored from the assertion to its end. Words pushed
       before the assertion but not yet executed may be lost.
   * - ``spi_cs_n`` rise during a word
     - The partial word is discarded. Complete words are kept.
   * - ENGINE_RESET or SCANOUT_RESET during a transfer
     - The transfer is served as usual.
   * - Transfer while the core is in reset
     - Refused as a whole (section 3.3).
   * - DISPLAY_EN written to 1 while DISPLAY_ACTIVE is 1
     - The enable waits until DISPLAY_ACTIVE falls (section 8.2).

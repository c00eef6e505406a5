Top level
=========

The top level (``bridge_top``) contains the units in the order of the data
flow: a receiver per panel (``rx_panel``), a line store per panel
(``line_store``), the codec with both SRAM controllers and frame stores
(``codec_core``), an output per panel (``out_panel``), the telltale unit with
both compositors (``telltale_unit``), three transmitters (``lvds_tx``, cluster
links A and B and the HUD link), the clock and reset unit (``clock_reset``) and
the supervisor (``supervisor``). The parameter ``CI_RASTER`` selects the CI
rasters of the specification's raster table. Link clock and pixel rates are
the same in both cases. The parameter ``USERCODE`` sets the USERCODE register
and defaults to the define ``BRIDGE_USERCODE`` of ``rtl/top/release.vh``,
which the pack step also uses (see Configuration and field update).

The cluster transmitters take the overlay stream of the cluster compositor,
even pixels (``cl_ovl_data[23:0]``) on link A and odd pixels
(``cl_ovl_data[47:24]``) on link B. The nominal frame period given to each
receiver and to the supervisor is the raster's horizontal total times its
vertical total, in 25 MHz cycles and rounded: 416,667 for both full-size
rasters, 3,077 (cluster) and 4,267 (HUD) for the CI rasters.

Pin and bank plan
-----------------

The pin list (Pin list chapter) is generated from ``constraints/bridge.lpf``
by ``scripts/pincheck.py``, which also checks it against the package data of
the Trellis database and against the rules below.

.. list-table:: Banks
   :header-rows: 1

   * - Bank
     - Side
     - VCCIO
     - Use
     - Pins used
   * - 7
     - left, upper
     - 2.5 V
     - the 15 LVDS input pairs, on A/B and C/D sites
     - 30
   * - 2
     - right, upper
     - 2.5 V
     - cluster link A and four pairs of cluster link B, LVDS outputs
     - 18
   * - 3
     - right, lower
     - 2.5 V
     - the fifth pair of cluster link B and the HUD link, LVDS outputs
     - 12
   * - 1
     - top, right
     - 3.3 V
     - 25 MHz oscillator, SRAM bank A data, address bits 12 to 0, clock,
       CE1# and WE#
     - 33
   * - 0
     - top, left
     - 3.3 V
     - SRAM bank A address bits 20 to 13, parity bits and static controls,
       reset, SPI slave, fault and interrupt outputs, PROGRAMN drive
     - 27
   * - 6
     - left, lower
     - 3.3 V
     - SRAM bank B data, address bits 13 to 0, clock, CE1# and WE#
     - 33
   * - 8
     - bottom
     - 3.3 V
     - SRAM bank B address bits 20 to 14, CEN# (R3) and OE# (T3)
     - 9

The design uses 132 ports on 162 package pins (30 LVDS pairs). The LVDS
pins use ``IO_TYPE=LVDS``, which is how nextpnr and Trellis name the 2.5 V
LVDS25 standard of the Lattice tools, and the 3.3 V pins use ``LVCMOS33``,
with ``SLEWRATE=FAST`` and ``DRIVE=8`` on the SRAM pins. Each LVDS port
names the true pin of its pair, and the complement pin is never used for
anything else.

Inputs. All 15 LVDS input pairs are in bank 7, where 16 pairs exist (A/B and
C/D at eight rows). The cluster link A clock is on A4, the upper-left PLL input
(ULC_GPLL0T_IN), so it reaches that PLL by the dedicated route. The HUD clock is
on G3 (PCLKT7_1), a bank 7 PCLK pair, and reaches the lower-left PLL through the
primary clock network, because the lower-left PLL's own input pin (P3) is in
bank 6 at 3.3 V. The top level buffers it with a DCCA (``u_hud_clk_buffer``)
for this. Without the buffer nextpnr does not promote a net whose only load is
a PLL input, and it routed the pin to the PLL through about 50 rows of general
routing. The link B clock lane is captured as data and has no clock
function. Every input has ``DIFFRESISTOR=100`` (on-chip termination), on A/B
and C/D sites alike.

Outputs. True LVDS outputs exist only on the A/B sites of banks 2 and 3, nine
in bank 2 and eight in bank 3. The 15 output pairs cannot be split in whole
links of five between 9 and 8 sites, so cluster link B spans both banks (four
pairs in bank 2 and ``cl_b_tx_data[3]`` on L20 in bank 3). The cluster output
edge clock therefore drives ODDR71B cells in both banks. The two A/B sites
left free are T19 and U18 in bank 3.

SRAM pins. Each bank is a 2M x 18 pipelined SRAM with no turnaround cycles
(NoBL or ZBT type) in the 100-pin TQFP. The pin names below are those of such
a part, for example the 36-Mbit NoBL family of the Cypress CY7C1462 type. The
part, its pin names and its levels are assumptions to be checked against the
data sheet of the part that the board carries. The part has 51 signal pins:
21 address, 16 data, 2 parity, the clock and 11 controls.

Bank A, in I/O banks 0 and 1 (60 pins), wires all 51, beside the oscillator,
reset, the four SPI pins, the two status outputs and the PROGRAMN drive (9).
Bank B has every usable pin of I/O banks 6 and 8. The bottom edge carries
only bank 8, whose 13 pins all have a configuration function, and the
configuration flash keeps CCLK, MOSI (W2), MISO (V2), CSSPIN (R2) and SN (T2).
That leaves 9 pins of bank 8 (R1, T1, U1, V1, W1, Y2, U2, R3, T3) and the 33 of
bank 6, 42 in all. T3 (WRITEN) has no I/O register, so 41 pins can carry
registered SRAM signals. They take the 21 address and 16 data bits, the clock,
CE1#, WE# and CEN#. CEN# is wired rather than strapped because a board that
routes it to the FPGA and pulls it up stops the part. T3 carries OE#, which is
a fixed low level from the fabric. This
is the one exception to the rule that every SRAM pin is registered, and it is
allowed because a pipelined no-turnaround part drives its outputs only in read
data cycles while OE# is low, so a permanently low OE# never causes a
contention. The other nine signals of bank B are strapped on the board.

.. list-table:: SRAM pins
   :header-rows: 1

   * - Part pin
     - Level in use
     - Bank A
     - Bank B
   * - A0 to A20
     - address
     - ``sra_addr[20:0]``
     - ``srb_addr[20:0]``
   * - DQa0 to DQa7, DQb0 to DQb7
     - data
     - ``sra_dq[15:0]``
     - ``srb_dq[15:0]``
   * - DQPa, DQPb
     - written as 0 in traffic, written and read by the board test
     - ``sra_dqp[1:0]``
     - strap, pull-down resistor to ground
   * - CLK
     - forwarded clock
     - ``sra_clk``
     - ``srb_clk``
   * - CE1#
     - low to select
     - ``sra_ce_n``
     - ``srb_ce_n``
   * - WE#
     - low to write
     - ``sra_we_n``
     - ``srb_we_n``
   * - CEN#
     - low
     - ``sra_cen_n``
     - ``srb_cen_n`` (R3)
   * - OE#
     - low
     - ``sra_oe_n``
     - ``srb_oe_n`` (T3, fabric constant)
   * - CE2
     - high
     - ``sra_ce2``
     - strap, tied high
   * - CE3#
     - low
     - ``sra_ce3_n``
     - strap, tied low
   * - ADV/LD#
     - low
     - ``sra_adv_ld_n``
     - strap, tied low
   * - BWa#
     - low, one byte at a time in the board test
     - ``sra_bw_n[0]``, byte a (``sra_dq[7:0]``, ``sra_dqp[0]``)
     - strap, tied low
   * - BWb#
     - low, one byte at a time in the board test
     - ``sra_bw_n[1]``, byte b (``sra_dq[15:8]``, ``sra_dqp[1]``)
     - strap, tied low
   * - ZZ
     - low
     - ``sra_zz``
     - strap, tied low
   * - MODE
     - low (linear burst order)
     - ``sra_mode``
     - strap, tied low

Every control but CE1# and WE#, and on bank A BWa# and BWb#, is held at its
enabling level, because the bridge never bursts, never sleeps and writes both
bytes outside the board test. The bank A
controls and the bank B CEN# come from registers in the I/O logic that have
no reset, so they hold that level from the end of configuration. MODE only
sets the burst order, which no access uses, and it is driven low so that its
level is defined. The parity pins are released with the data pins because the
part drives them in read data cycles. On bank B they are strapped through a
resistor rather than tied, for the same reason, and writes then store 0 there
as well. The strapping of bank B is a board requirement, assumed here and to
be confirmed with the customer.

Pin count. The customer's figure is that the board uses about 168 of the 205
user I/O pins. It is an approximate external figure and is not a limit of the
plan.

.. list-table:: Pins against the customer's figure
   :header-rows: 1

   * - Group
     - Pins
   * - LVDS inputs and outputs, 30 pairs
     - 60
   * - SRAM bank A
     - 51
   * - SRAM bank B
     - 42
   * - oscillator, reset, SPI, fault, interrupt, PROGRAMN drive
     - 9
   * - driven or read by the image
     - 162
   * - configuration flash pins among the user I/O (R2, T2, V2, W2)
     - 4
   * - in use on the board
     - 166
   * - unused (bank 2: 16, bank 3: 21, bank 7: 2)
     - 39

The plan accounts for 166 of the 205 pins, two fewer than the customer's
approximate 168. CCLK is a dedicated pin and not among the 205. I/O banks 0,
1, 6 and 8
have no usable pin left, so any further SRAM control that the board routes to
the FPGA cannot be added. The pins that remain free are 2.5 V pins of banks
2, 3 and 7 beside the LVDS pairs. Which signals make up the customer's 168 is
to be confirmed with the customer.

Unused pins. nextpnr writes PIO settings (I/O type, pull mode, drive) only
for the pins of placed I/O cells, so the PIO bits of every other pin stay
clear in the bitstream that ecppack packs. The Trellis database decodes clear
PIO bits as no output type and pull mode DOWN, so each of the 39 unused pins
is an undriven input with the weak pull-down after configuration. This was
checked on the textual configuration of the CI pack (run record
``runs/pins-revision.md``), which holds I/O type settings for the 132 ports
and for no other pin. The state is read from the database and has not been
measured. ecpunpack gives no clean cross-check, because it decodes the bits
that neighbouring PIO tiles share into settings at pins that the
configuration does not name. Before and during configuration the pins are in
the device's own state, which the image does not set.

PROGRAMN. Pin E10 in bank 0 is reserved for ``cfg_program_n``, an open-drain
output that pulls the PROGRAMN pin of the device low for a reboot and is
released otherwise (``assign cfg_program_n = reboot_request ? 1'b0 : 1'bz``).
The board connection from E10 to PROGRAMN, with its pull-up, is an assumed
board requirement. The reboot request comes from the supervisor.

The oscillator is on B12 (PCLKT1_0, bank 1). From there it drives the primary
clock network as ``clk_ctrl`` and the CLKI inputs of both right-hand PLLs. The
first place and route (its run record) placed and routed both PLLs from
this pin.

.. list-table:: Pin check rules
   :header-rows: 1

   * - Rule
     - Checked on
   * - every port has exactly one LOCATE and one IOBUF with IO_TYPE
     - every port bit of ``bridge_top``
   * - every LOCATE and IOBUF names a port of ``bridge_top``
     - every constraint (nextpnr ignores a LOCATE of an unknown name)
   * - the pin is a CABGA381 I/O pin and no pin is used twice
     - every port, complement pins included
   * - the pin is in the bank of the plan
     - every port
   * - one VCCIO per bank, equal to the plan's
     - every bank
   * - LVDS outputs on an A pin of bank 2 or 3, LVDS inputs on an A or C pin
     - every LVDS port
   * - no configuration pin (CCLK, MOSI, MISO, CSSPIN, SN)
     - every port
   * - T3 carries only an output that ``bridge_top`` drives with a constant
       assign and uses nowhere else
     - the port on T3
   * - E10 carries ``cfg_program_n``, an output, and nothing else
     - every port
   * - every signal of the pin plan is a port, and every port is in the plan
       (51 for bank A, 42 for bank B, 30 LVDS, 9 others)
     - the plan's list of signals
   * - no usable pin of I/O banks 0, 1, 6 and 8 is left free
     - the I/O banks of both SRAMs
   * - cluster link A clock on a ULC_GPLL input, HUD clock on a bank 7 PCLK
       pin, oscillator on a clock-capable pin
     - the three clock inputs

The pin plan was revised once after the first constraints file. The first
plan wired 40 pins of each SRAM and left every control but CE1# and WE#
strapped. A board that routes CEN# or OE# to the FPGA and pulls it high would
then stop the SRAM, so no frame would ever be stored. The revision wires the
full control set of bank A and every usable pin of bank B, as described
above.

Clock plan
----------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - Constraint
   * - ``clk_ctrl`` (net ``osc_25m``)
     - 25 MHz oscillator on B12, no PLL
     - 25 MHz
     - 25.0 MHz, FREQUENCY PORT
   * - ``clk_rx_cl``
     - upper-left PLL from the cluster link A clock, CLKDIVF by 3.5
     - 46.8 MHz
     - 46.8 MHz (port ``cl_a_rx_clk`` and net)
   * - cluster receiver edge clock and PLL feedback (``u_rx_cl.clk_feedback``)
     - upper-left PLL, 46.8 x 7 / 2
     - 163.8 MHz
     - 163.8 MHz, derived by nextpnr from the port constraint
   * - ``clk_rx_hud``
     - lower-left PLL from the HUD link clock, CLKDIVF by 3.5
     - 42.0 MHz
     - 42.0 MHz (port ``hud_rx_clk`` and net)
   * - HUD receiver edge clock and PLL feedback (``u_rx_hud.clk_feedback``)
     - lower-left PLL, 42.0 x 7 / 2
     - 147.0 MHz
     - 147.0 MHz, derived
   * - ``eclk_out_cl``
     - upper-right PLL CLKOP, VCO / 4
     - 163.39 MHz
     - 163.8 MHz
   * - ``clk_out_cl``
     - CLKDIVF by 3.5 of ``eclk_out_cl``
     - 46.68 MHz
     - 46.8 MHz
   * - ``clk_sram``
     - upper-right PLL CLKOS, VCO / 5
     - 130.71 MHz
     - 131.0 MHz
   * - ``clk_codec``
     - upper-right PLL CLKOS2, VCO / 7
     - 93.37 MHz
     - 93.6 MHz
   * - ``eclk_out_hud``
     - lower-right PLL CLKOP, 25 x 41 / 7
     - 146.43 MHz
     - 147.0 MHz
   * - ``clk_out_hud``
     - CLKDIVF by 3.5 of ``eclk_out_hud``
     - 41.84 MHz
     - 42.0 MHz

Every constraint is at the specification's figure, which is at or above the
generated frequency. The output clocks are constrained at the link figures of
their panels.

The upper-right PLL divides the oscillator by CLKI_DIV = 7 to a 3.571 MHz
phase detector input. Its feedback runs through CLKOS3 with CLKOS3_DIV = 3 and
CLKFB_DIV = 61, so the VCO runs at 25 / 7 x 61 x 3 = 653.57 MHz. The feedback
cannot use one of the used outputs, because 183 = 3 x 61 has no factor among
their dividers 4, 5 and 7. CLKOP_DIV = 4, CLKOS_DIV = 5 and CLKOS2_DIV = 7 give
163.39, 130.71 and 93.37 MHz. The lower-right PLL uses CLKI_DIV = 7, CLKFB_DIV
= 41 and CLKOP_DIV = 4 with feedback on CLKOP, which gives a VCO of 585.71 MHz
and 146.43 MHz on CLKOP. ecppll accepts a 3.571 MHz phase detector input with
CLKFB_DIV = 61 and CLKFB_DIV = 41 (it was asked for 217.857 MHz and for
146.429 MHz on CLKOP), and both VCO frequencies are inside the 400 to 800 MHz
range, which nextpnr also checks. The PLL instances are written by hand, and
the four PLLs are bound to their sites by BEL attributes: the upper-right and
lower-right PLLs in ``clock_reset``, the receiver PLLs in ``rx_panel`` and once
more by the synthesis script, which finds each receiver PLL by its link clock
pin.

Edge clocks. Each output edge clock passes one ECLKSYNCB, whose output also
feeds the output CLKDIVF. nextpnr promotes ``eclk_out_cl`` to an edge clock of
bank 2 and of bank 3 (one ECLKBUF each) and ``eclk_out_hud`` to bank 3, so bank
2 uses one of its edge clocks and banks 3 and 7 use both. All four CLKDIVF
cells are in use (two receivers, two outputs). ``clock_reset`` starts each
output gearbox from the oscillator domain: after the PLL lock is seen for 8
control cycles the CLKDIVF reset is released while the ECLKSYNCB is stopped,
the edge clock restarts 8 cycles later, and the output domain reset is
released after 8 more. This keeps the divided clock in step with every
ODDR71B of both banks.

Primary clocks. nextpnr gives only primary clocks 0 to 7 to a net that
reaches any pin other than a flip-flop, LUT RAM or I/O logic clock (a block
RAM clock or a PLL input, for example), and it hands out the primary clocks in
cell order, lowest number first, to every net alike. A promoted clock that finds
none of the 8 left is not routed at all, and nextpnr still reports success.
The design therefore has exactly 8 primary clocks: ``clk_ctrl``,
``clk_rx_cl``, ``clk_rx_hud``, ``clk_codec``, ``clk_sram``, ``clk_out_cl``,
``clk_out_hud`` and the buffered HUD link clock. The receivers' PLL feedback
outputs also clock their start-up counters (9 flip-flops each), and the
synthesis script marks these two nets ``noglobal``, so they are routed as
local clocks next to their PLLs. The timing check fails on any net that has
loads and no routing.

nextpnr times a path only inside one clock. It reports the worst path between
each pair of clocks as a cross-domain path, with its delay, but checks no
limit on it, and it ignores ``set_false_path``. Gearing paths between an edge
clock and its CLKDIVF output are inside the I/O logic and are not timed by
nextpnr, so the edge clocks appear in the log with their constraints but not
in the Fmax list.

The output edge clocks reach no fabric cell. In every routed design
scripts/edge_clocks.py follows ``eclk_out_cl`` and ``eclk_out_hud`` through
their edge clock buffers and fails on any load other than an ODDR71B
serializer's ECLK pin, a CLKDIVF input or an ECLKBUF, and on a serializer whose
register clock is not its output's pixel clock. Its result for each seed of
0de901b was the same:

.. code-block:: text

   edgeclocks: eclk_out_cl CLKDIVF.CLKI x1
   edgeclocks: eclk_out_cl IOLOGIC.ECLK x10
   edgeclocks: eclk_out_cl TRELLIS_ECLKBUF.ECLKI x2
   edgeclocks: eclk_out_hud CLKDIVF.CLKI x1
   edgeclocks: eclk_out_hud IOLOGIC.ECLK x5
   edgeclocks: eclk_out_hud TRELLIS_ECLKBUF.ECLKI x1
   edgeclocks: PASS, the output edge clocks reach only serializer, divider and buffer clock pins

The fabric paths into the serializers end on the data inputs of the I/O logic,
which nextpnr-ecp5 times against the cell's CLK pin (0.1 ns of setup in its
architecture model), and CLK is ``clk_out_cl`` or ``clk_out_hud``. These paths
are therefore in the pixel clocks' Fmax figures, and no path of the design is
timed against an edge clock.

Reset plan
----------

Every domain has an active-high reset that asserts asynchronously and is
released on its own clock by a ``reset_sync``.

.. list-table:: Domain resets
   :header-rows: 1

   * - Reset
     - Made in
     - Sources
   * - ``rst_ctrl``
     - ``clock_reset``
     - external ``reset_n``
   * - ``rst_codec``
     - ``clock_reset``
     - external reset, upper-right PLL lock
   * - ``rst_sram``
     - ``clock_reset``
     - external reset, upper-right PLL lock
   * - ``rst_sram_a``, ``rst_sram_a_upper``, ``rst_sram_b``,
       ``rst_sram_b_upper``
     - ``clock_reset``
     - the sources of ``rst_sram``, each through a synchronizer of its own,
       for the pin registers of one SRAM bank in one I/O bank
   * - local copies of ``rst_codec`` and ``rst_sram``
     - ``reset_copy`` beside their loads
     - one register stage each, for every codec slice, every SRAM bank
       controller and frame store, and the four synchronizers between the
       codec and SRAM clocks, so that no reset net spans the die
   * - ``rst_out_cl``
     - ``clock_reset``
     - external reset (through ``rst_ctrl``), upper-right PLL lock, the
       gearbox start-up
   * - ``rst_out_hud``
     - ``clock_reset``
     - external reset (through ``rst_ctrl``), lower-right PLL lock, the
       gearbox start-up
   * - ``rst_rx_cl``, ``rst_rx_hud``
     - ``rx_panel``
     - external reset, receiver PLL lock, the receiver's divider reset

The external reset is passed to both receivers as ``rst_async``. A loss of lock
of the upper-right PLL resets the codec, SRAM and cluster output domains
together. A loss of lock of the lower-right PLL resets only the HUD output
domain.

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_rx``
     - The line store ignores writes, clears its tags and drops an
       announcement in flight. Its output side fails every beat until a
       snapshot taken after the reset arrives (Output chapter, Resets).
   * - ``rst_codec``
     - ``cs_line_ready`` stays low, and a line completed before or during the
       reset is never announced afterwards (Output chapter, Resets). A codec
       or SRAM reset since a frame started keeps that frame from being
       committed (specification, Buffer ownership).
   * - ``rst_out``
     - The output raster restarts at blanking line VA in hold and runs at its
       nominal total until it locks again (Output chapter, Resets).
   * - ``rst_sram``, ``rst_ctrl``
     - Described by the memory and control chapters (Resets).

Clock crossings
---------------

Every crossing is made with the cells of ``rtl/common``. ``scripts/crossings.py``
lists them from the synthesized netlist. It walks back from the data, enable
and synchronous reset inputs of every register and block RAM through the
combinational cells, and a register whose cone reaches a register, RAM or pin
of another clock is a crossing. Each crossing must be one of the following,
and any other is an error.

.. list-table:: Crossing kinds
   :header-rows: 1

   * - Kind
     - Accepted when
   * - ``sync_bit``
     - the first stage of a ``sync_bit`` is fed directly by one register, pin
       or PLL lock output, with no logic ahead of it
   * - ``sync_word`` held data
     - the destination register is in ``sync_word`` and every foreign source
       is its held value
   * - ``async_fifo`` read data and memory
     - the RAM and its read register belong to an ``async_fifo`` instance
   * - dual-clock RAM of a unit
     - the RAM's instance prefix is listed in ``flow/ram_crossings.txt``,
       because its reads are ordered by a line-granular handshake whose
       control goes through the cells above
   * - input register
     - an I/O input register sampling its own pin
   * - asynchronous reset
     - the reset of a register comes from its own domain, or the register is
       in ``reset_sync``

The handshake protocols of the listed RAMs are exercised by the testbenches of
their units, not by this script. After place and route the script also reads
nextpnr's detailed net timing. Every ``sync_bit`` input net must have a routed
delay, at most the shorter of the two clock periods, and the worst
cross-domain path that nextpnr reports between two clocks must also be shorter
than the shorter period. This bounds the bit skew of the Gray-coded FIFO
pointers to less than one source clock.

The lists below come from the first place and route of the complete design.
The counts are cells: one per synchronizer stage fed from the other clock, per
held-data register, per FIFO read register and per block RAM. The routed delay
is that of the net into the first synchronizer stage, and it is empty where the
source is a pin or a PLL lock, or where the check rests on the worst
cross-domain path instead.

.. list-table:: Register crossings, first place and route of the complete design
   :header-rows: 1

   * - From
     - To
     - Cells by kind
     - Worst routed input delay (ns)
   * - PLL locks
     - clk_ctrl
     - sync_bit (4)
     -
   * - clk_codec
     - clk_out_cl
     - sync_bit (1)
     - 1.43
   * - clk_codec
     - clk_out_hud
     - sync_bit (1)
     - 1.18
   * - clk_codec
     - clk_rx_cl
     - sync_bit (3)
     - 2.48
   * - clk_codec
     - clk_rx_hud
     - sync_bit (3)
     - 3.29
   * - clk_codec
     - clk_sram
     - sync_bit (70), sync_word (22)
     - 1.53
   * - clk_ctrl
     - clk_out_cl
     - sync_bit (2), sync_word (56)
     - 1.22
   * - clk_ctrl
     - clk_out_hud
     - async_fifo (31), sync_bit (7), sync_word (56)
     - 1.38
   * - clk_ctrl
     - clk_rx_cl
     - sync_bit (25)
     - 1.58
   * - clk_ctrl
     - clk_rx_hud
     - sync_bit (25)
     - 1.61
   * - clk_out_cl
     - clk_codec
     - sync_bit (2), sync_word (10)
     - 1.11
   * - clk_out_cl
     - clk_ctrl
     - sync_bit (4)
     - 1.10
   * - clk_out_cl
     - clk_rx_cl
     - sync_bit (1)
     - 1.15
   * - clk_out_hud
     - clk_codec
     - sync_bit (2), sync_word (10)
     - 1.16
   * - clk_out_hud
     - clk_ctrl
     - sync_bit (9)
     - 1.41
   * - clk_out_hud
     - clk_out_cl
     - sync_bit (1)
     - 0.97
   * - clk_out_hud
     - clk_rx_hud
     - sync_bit (1)
     - 1.02
   * - clk_rx_cl
     - clk_codec
     - sync_bit (3), sync_word (11)
     - 3.17
   * - clk_rx_cl
     - clk_ctrl
     - sync_bit (4), sync_word (38)
     - 2.72
   * - clk_rx_cl
     - clk_out_cl
     - sync_bit (18), sync_word (105)
     - 4.05
   * - clk_rx_hud
     - clk_codec
     - sync_bit (3), sync_word (11)
     - 3.73
   * - clk_rx_hud
     - clk_ctrl
     - sync_bit (4), sync_word (38)
     - 1.31
   * - clk_rx_hud
     - clk_out_hud
     - sync_bit (18), sync_word (105)
     - 3.51
   * - clk_sram
     - clk_codec
     - sync_bit (70), sync_word (26)
     - 1.73
   * - clk_sram
     - clk_ctrl
     - sync_bit (8)
     - 1.60
   * - clk_sram
     - clk_out_cl
     - sync_bit (1)
     - 0.92
   * - clk_sram
     - clk_out_hud
     - sync_bit (1)
     - 0.93
   * - input pins
     - clk_ctrl
     - sync_bit (4)
     -

.. list-table:: Dual-clock RAMs, first place and route of the complete design
   :header-rows: 1

   * - Clocks
     - Block RAMs by kind
   * - clk_codec and clk_sram
     - async_fifo RAM (6), dual-clock RAM (6)
   * - clk_codec and clk_out_cl
     - dual-clock RAM (8)
   * - clk_codec and clk_out_hud
     - dual-clock RAM (6)
   * - clk_codec and clk_rx_cl
     - dual-clock RAM (12)
   * - clk_codec and clk_rx_hud
     - dual-clock RAM (12)
   * - clk_out_cl and clk_out_hud
     - dual-clock RAM (32)
   * - clk_out_cl and clk_rx_cl
     - dual-clock RAM (12)
   * - clk_out_hud and clk_rx_hud
     - dual-clock RAM (12)

Floorplan
---------

The receivers, their framing and the write sides of the line stores sit along
the left edge next to bank 7. The output timing, the live read side of the
line stores, the compositors, the icon store and the transmitters sit along
the right edge next to banks 2 and 3. The codec fills the centre, with the
bank A slices (cluster slices 0 and 1, HUD slice 0) in the upper half near the
top SRAM controller and the bank B slices in the lower half near the
lower-left controller. No region constraints are applied. nextpnr-ecp5 0.11.1
accepts them from a ``--pre-place`` script, but with the regions of this plan
on the logic cells of the complete design neither the static placer nor HeAP
finished placement (the static placer stayed in strict legalisation, HeAP in
its first iteration), so the floorplan is left to the placer. The placement
pictures of the run records show where the placer put each unit.

Configuration and field update
------------------------------

The device configures itself in master SPI mode from a flash on the bank 8
configuration pins (CCLK, MOSI/D0 on W2, MISO/D1 on V2, CSSPIN and SN). The
flash holds two images. The golden image of release 1.0, built from this
tree, sits at address 0 and is loaded at every power-up. A field update sits
at the boot address 0x200000 and is loaded only when the safety controller
requests a reboot (Control interface chapter, Configuration and field
update), because the boot address takes effect only at the next PROGRAMN
pulse or REFRESH command.

.. list-table:: Flash map
   :header-rows: 1

   * - Address range
     - Size
     - Content
   * - 0x000000 to 0x1FFFFF
     - 2 MiB
     - golden image, release 1.0 (bcc8a1c), 1,576,352 bytes compressed
   * - 0x200000 to 0x3FFFFF
     - 2 MiB
     - update image, release 1.1 and later, at most 2 MiB
   * - 0x400000 to 0x7FFFFF
     - 4 MiB
     - unused, kept erased

The flash is assumed to be a 64 Mbit SPI NOR part with 3-byte addressing,
64 KB erase blocks, block protection and the dual output fast read, such as
a W25Q64JV. The part and its size are assumed and must be confirmed against
the board, and so is the read command (0x3B) that the device issues in
dual-spi mode. The configuration of this design packed uncompressed takes
2,240,659 bytes, more than a 2 MiB slot, because its initialized block RAMs
add frames, so both images must be compressed, and the pack check requires
it. The golden image of bcc8a1c takes 1,576,352 bytes (75.2% of its slot,
runs/pack-update.md). The boot address register holds address bits 23 to 16,
so the boot address must be a multiple of 64 KB below 16 MiB, and 0x200000 is.
The controller must never erase the golden slot, and the flash's block
protection should lock it.

.. list-table:: Pack settings of the golden image (release 1.0) and the update image (mk/flow.mk)
   :header-rows: 1

   * - ecppack option
     - Value
     - Reason
   * - ``--bootaddr``
     - 0x200000 in the golden image, none in the update image
     - start of the update slot, and no further jump from the update
   * - ``--spimode``
     - dual-spi
     - the flash keeps D0 and D1, while D2 (Y2) and D3 (W1) carry SRAM B
       address bits, so quad mode is excluded
   * - ``--freq``
     - 38.8 MHz
     - the fastest setting below 62.0 MHz
   * - ``--usercode``
     - 0x43440100 (golden), that of the release in the update image
       (0x43440102 for release 1.2)
     - the release, from ``BRIDGE_USERCODE`` in ``rtl/top/release.vh`` of its tree
   * - ``--compress``
     - on
     - shorter load, and room in the slot

ecppack offers configuration clocks of 2.4, 4.8, 9.7, 19.4, 38.8 and 62.0 MHz.
38.8 MHz leaves margin for the tolerance of the device's master clock and for
the board and flash delays at 2 bits a clock, which were not checked against
the data sheets. At that clock the golden image loads in about 156 ms
after the bitstream's settings are read, and an uncompressed image would take
about 199 ms. ecppack places the SPI mode command and control register 0,
which carries the clock code and the multi-boot flag, at the start of the
bitstream, so the device reads the start of every image at its default clock
and read command.

This tree packs the update image: the same ``--freq``, ``--spimode`` and
compression, its own USERCODE and no ``--bootaddr``. Its control register 0
reads 0x40000038 against 0x40100038 in the golden image (runs/pack-update.md).
The golden image is rebuilt from its own tree with ``make golden``, which
extracts bcc8a1c, runs that tree's ``make pnr`` with its own settings and
compares the digest of the result with the release image's. With the multi-boot flag clear, a PROGRAMN
pulse or REFRESH while it runs loads the golden image from address 0, so no
chain of images can form. The USERCODE numbering is given in the Control
interface chapter (major release in bits 15 to 8, minor in bits 7 to 0, under
the product code 0x4344).

PROGRAMN is driven from pin E10 of bank 0 (cfg_program_n, LVCMOS33, open
drain). The connection from E10 to PROGRAMN and the pull-up on that net are
an assumed board connection. The low level ends when the device tri-states
its user I/O at the start of configuration, and the pull-up then returns
PROGRAMN high. That this self-timed pulse meets the data sheet's minimum
PROGRAMN width was not checked.

The vendor note LatticeECP3, LatticeECP2/M, ECP5 and ECP5-5G Dual Boot and
Multiple Boot Feature (Introduction) describes the dual boot feature as
switching to the golden pattern when the first pattern is corrupted. The text
of the ECP5 and ECP5-5G sysCONFIG Usage Guide on multi-boot (what the device
does when the image at the boot address fails to load) and on the master SPI
clock was not available for this release, so the documents that were read
leave the failed-load case open. The update procedure therefore does not
depend on it: the controller recognizes a fallback by the golden USERCODE,
and an unconfigured device by a missing ID, in which case it cycles the
power, and it never retries a failed update.

``scripts/pack_check.py`` unpacks a bitstream with ecpunpack and checks the
device ID, the USERCODE against ``rtl/top/release.vh``, the SPI mode, the
clock code and multi-boot flag of control register 0, the boot address in
the configuration, the compression and the size against the slot. It fails
on any line of the unpacker's log that it does not know, on a missing line,
on an unpacker error or time-out, and when the define cannot be read.
It has a golden and an update mode. ``make pack`` runs the update check on
the update image, then packs the same configuration without the multi-boot
settings and requires the check to fail on the USERCODE, SPI mode and clock,
and packs it with the golden settings and requires the update check to fail
on the USERCODE and the boot address while the golden check passes, and
packs it with the previous release's update settings and requires the check
to fail on the USERCODE alone. Each check takes about 10 s. ``unit-flow`` packs
a small design with each setting wrong in turn and with a truncated
bitstream, and requires each to fail, which adds about 43 s (unit-flow took
53 s in all, 10 s before).

Implementation flow
-------------------

.. list-table:: Flow targets (mk/flow.mk)
   :header-rows: 1

   * - Target
     - Runs
     - In CI
   * - ``lint-top``
     - Verilator ``--lint-only -Wall`` on all of ``rtl/`` with ``bridge_top``
       as top, the ``sim/ecp5`` models and the Yosys ECP5 blackboxes
     - yes (``lint``)
   * - ``unit-flow``
     - the pin check, and the self-test of the pin, timing, crossing and
       pack checks on planted faults
     - yes (``unit``)
   * - ``synth``
     - Yosys ``synth_ecp5 -nowidelut`` of all of ``rtl/`` at full size, the
       utilization report and the netlist crossing check
     - yes
   * - ``pack``
     - ``pnr`` on the committed seed with one nextpnr thread, into its own
       folder, and the pack check on the same configuration packed without
       the update settings, with the golden settings and with those of the
       previous release
     - yes
   * - ``pnr``
     - nextpnr with the static placer and router2 on the committed seed (1),
       then the timing check, the crossing check with routed delays, the
       placement picture, ecppack with the multi-boot settings and the pack
       check
     - no (release)
   * - ``pnr-seeds``
     - ``pnr`` on the committed seed and seeds 2, 3 and 4, four runs side by
       side with one nextpnr thread each
     - no (release)

The timing check fails on a net with loads and no routing, when any clock
misses its constraint, when a clock of
the clock plan is missing from the report, when a constraint is below the
clock plan's figure, on any nextpnr error, on a hold violation, and when the
placement, routing, Fmax or slack histogram section is missing from the log.
nextpnr prints its hold section only when it finds a violation, so a log
without that section passes hold. ``pnr-seeds`` passes when the committed
seed and at least one of the other three pass, and it reports all four.

The output edge clocks ``eclk_out_cl`` and ``eclk_out_hud`` are constrained in
the LPF (163.8 and 147.0 MHz) but are not in the clock list of the timing
check, because nextpnr reports no Fmax for them (Clock plan). Their paths,
which lie inside the I/O logic of the ODDR71B and CLKDIVF cells, are therefore
not timed by any check of the flow.

CI packs a bitstream from a place and route, because ecppack needs a routed
configuration and the pack checks need the bitstream. nextpnr also offers
``--pack-only`` (packing and the checks of pins, PLL, edge clock and CLKDIVF
sites, without placement) and ``--no-route``. ``pack`` runs the release place
and route of the committed seed with one thread, the settings of
``pnr-seeds``, so its layout and bitstream are those of seed 1 in a release
run and every clock, hold, crossing and edge clock check applies to it in CI.
The run stops as a failure after 7,200 s. It takes about 32 minutes beside
three other seeds (1,906 s at b9eb2bf), which puts CI above its aim of twenty
minutes. A place and route without timing-driven placement and routing took
about half as long on earlier netlists, but at 89.2% of the device's LUT4s
its router stopped converging (runs/release-b9eb2bf.md), and a seed that
converges was not searched for, since the next change of the netlist can
undo it.

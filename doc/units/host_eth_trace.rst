Host bridge, Ethernet output and trace
======================================

The host bridge runs in ``clk_host`` and turns the byte stream of the USB FIFO into register
accesses on six targets. Target 0 is its own register file. Targets 1 to 5 each have their own
crossing into the target's domain. The Ethernet unit takes antenna grids from the core, sends
each one as three UDP frames on RGMII and counts the frames that the PHY receives. The trace unit
sits in the core and records one probe bus into block RAM.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``rtl/host/host_top.v``
     - unit top: USB port, parser, host registers, five crossings
   * - ``rtl/host/host_usb.v``
     - FT232H-style 245 synchronous FIFO port
   * - ``rtl/host/host_cmd.v``
     - command parser, bus access sequencer, load stream
   * - ``rtl/host/host_xing.v``
     - register bus crossing into one target domain
   * - ``rtl/host/host_regs.v``
     - register target 0
   * - ``rtl/host/host_test_mem.v``
     - self-test RAM and ROM of 512 x 36 in the 36-bit block RAM mode, ROM words in
       ``rtl/host/test_rom.hex`` (written by ``scripts/test_rom.py``)
   * - ``rtl/eth/eth_top.v``
     - unit top
   * - ``rtl/eth/eth_grid_in.v``
     - grid crossing from ``clk_core`` (tone FIFO and header FIFO)
   * - ``rtl/eth/eth_tx.v``
     - packetizer, IPv4 checksum, FCS, GMII bytes
   * - ``rtl/eth/eth_rx.v``
     - receive frame check and Gray-coded counters
   * - ``rtl/eth/eth_mdio.v``
     - MDIO master
   * - ``rtl/eth/eth_regs.v``
     - register target 4, receive delay steps
   * - ``rtl/eth/eth_crc32.v``
     - CRC-32 of one byte
   * - ``rtl/fpga/rgmii_io.v``
     - ODDRX1F, DELAYF and IDDRX1F cells of the RGMII pins
   * - ``rtl/core/trace.v``
     - trace unit, register target 5

USB FIFO port
-------------

The port follows the FT232H 245 synchronous FIFO mode. ``clk_host`` is the LRC PLL copy of
``usb_clkout`` in phase, so every pin is sampled and driven on the rising edge of ``clk_host``.
Every input is registered first, and a byte counts as received when ``usb_rd_n`` and
``usb_rxf_n`` were both low at the same edge.

* Reading: ``usb_oe_n`` goes low one cycle before ``usb_rd_n``, and bytes are then taken on every
  cycle (60 MB/s). An eight-byte receive buffer keeps reading only while four entries are free,
  because two bytes can still arrive after ``usb_rd_n`` is raised.
* Writing: the bus turns round for one cycle with neither side driving. Each byte is offered for
  one cycle with ``usb_wr_n`` low and is offered again if ``usb_txe_n`` was high at that edge, so
  a byte goes out every two cycles (30 MB/s).
* Bytes to send win over bytes to receive, so a response is never held up by a host that keeps
  sending. ``usb_siwu_n`` is held high.

The timing budget uses figures of the FT232H data sheet that are assumed here and not measured.

.. list-table::
   :header-rows: 1

   * - Path
     - Figure
     - Budget at 16.67 ns
   * - chip to FPGA (``usb_d``, ``usb_rxf_n``, ``usb_txe_n``)
     - valid 1 to 7.15 ns after ``usb_clkout`` (assumed)
     - 9.5 ns for board and FPGA input setup
   * - FPGA to chip (``usb_d``, ``usb_rd_n``, ``usb_wr_n``, ``usb_oe_n``)
     - chip setup 8 ns, hold 0 ns (assumed)
     - 8.67 ns for FPGA clock to pad and board

Whether the pin registers land in the I/O cells is not checked yet (no full place and route).

Commands
--------

The commands, status codes and byte order are those of the interface document. These rules are
added here.

* An address is unmapped (status 2) when bits 31:28 are above 5, bits 27:16 are not zero or bits
  1:0 are not zero. Unmapped words inside a target are answered by the target with zero and
  status 0.
* An unknown command byte is answered with ``0x80, 3``. Bytes are then discarded until none has
  arrived for 32 host cycles.
* A block write goes on reading its words after a failure but writes none of them. Its status is
  the first failure.
* A block read sends its status byte with the first word, before later words are read. A later
  failure sends that word and all words after it as zero. The failure is counted in
  ``HOST_TIMEOUTS`` or ``HOST_REFUSED`` and its address kept in ``HOST_FAIL_ADDR``, so the host
  must check these after a long block read.
* A block access repeats the address of a data port and increments any other. The data ports are
  fixed in ``host_cmd``: the sample load port ``0x2000_F000``, the core table ports at words
  ``0x011``, ``0x013``, ``0x015`` and ``0x017`` of target 3 and ``TRC_DATA`` of target 5. A new
  table port in any target must be added to that list.

Sample file load
~~~~~~~~~~~~~~~~

A write to ``0x2000_F000`` (target 2, word ``0x3C00``) is not sent over the register crossing.
Its word leaves on the load stream in ``clk_host`` (``ld_valid``, ``ld_ready``, ``ld_data``,
``ld_last``) towards the memory domain's load FIFO. ``ld_last`` marks the last word of a block
write and every single write. A read of that address goes to target 2 like any other.

Register bus crossing
---------------------

Each of targets 1 to 5 has one ``host_xing``. The host side holds the request word stable and
raises a request level. The target side sees it through two flops, issues ``rb_req`` with a copy
of the word, keeps ``rb_rdata`` when ``rb_ack`` comes, and raises an acknowledge level. The host
side takes the read word as the acknowledge arrives, lowers the request and waits for the
acknowledge to fall. Both sides share the reset of the crossing (the AND of ``rst_host_n`` and the
target's reset, released through a ``reset_sync`` on each side), and the host side's release is
the target's "domain ready" level (``HOST_CLOCKS``).

* An access waits in ``A_QUEUE`` until the crossing is ready and idle. ``tgt_start`` is formed from
  those two levels in the same cycle, so the request leaves in the first host cycle in which the
  crossing is up, also after a reset of the target's domain.
* The time-out is 200 host cycles from the start of the access, waiting included. The access then
  ends with status 1 and counts in ``HOST_REFUSED`` if the crossing is down, otherwise in
  ``HOST_TIMEOUTS``. A crossing that has sent the request finishes its own handshake, and a later
  access to that target waits for it to be idle, so a late acknowledge is never taken as the
  answer to a newer request.
* A crossing that leaves ready after the request has left ends the access at once with status 1.
* The fall of ready is asynchronous to ``clk_host``, so every decision on a fall uses ``up_seen``,
  a registered copy. Only the start reads ready directly, and ``A_QUEUE`` (001) and ``A_WAIT``
  (011) differ in one bit, so a fall at the clock edge cannot leave a mixed state.
* The slowest healthy access is one to the core: three core cycles to see the request, 16 for the
  slave and three host cycles back, about 28 host cycles, a seventh of the time-out.
* The testbench measures the status byte at most 219 host cycles after the command's last byte
  left the FIFO, with ``usb_txe_n`` held high on a sixth of the cycles. The limit is 256.

The sample load word waits in the same way, with ``ld_valid`` held. The load FIFO is not ready
while the memory domain is in reset, and takes the word one host cycle after the crossing is up,
when its registered ready rises.

The request word and the read word cross without synchronizers. They are stable for at least two
destination cycles before they are sampled, and their routed delay must stay below one period of
the faster clock (checked out of context, at most 1.9 ns).

Host registers (target 0)
~~~~~~~~~~~~~~~~~~~~~~~~~

The registers are given in ``doc/interface.rst`` ("Host registers (target 0)").

Ethernet output
---------------

Grid crossing
~~~~~~~~~~~~~

The grid stream enters ``eth_grid_in`` in ``clk_core``. Tones go into an ``async_fifo`` of 1,024
words (2 EBR). The header fields are kept at ``grid_first`` and written into a four-entry header
FIFO with the last tone, so a header on the Ethernet side means that the whole grid is already in
the tone FIFO and a frame can never run dry. The tone FIFO holds one grid (839 tones) and 185
tones of the next, and the core waits on ``grid_ready`` beyond that. At most two headers are ever
waiting. The packetizer registers the crossing state (``eth_up``) before any use and takes a
header only once its copy is up, so head and tones stay in step after a crossing reset.

Frames
~~~~~~

Each grid leaves as three frames of 280, 280 and 279 tones, in the format of the interface
document, with IPv4 identification 0. A frame of ``n`` tones is 78 + 4 ``n`` bytes from the
destination address to the FCS (1,198 bytes for 280 tones). With the preamble, SFD and the gap of
12 bytes a grid takes 3,650 byte times, 29.2 us at 1 Gb/s. The core needs at least 17 us to emit
a grid and a lane emits two grids per occasion, so the link is busy for about 117 us in 10 ms,
and ``M`` times that with ``M`` occasions in a window. Header bytes 28 and 29 carry the occasion
index and ``log2 M`` from the grid's record, and the testbench sets them to 5 and 2, 7 and 3, and 0
and 0 on its grids and checks bytes 28 to 31 of every payload.

* The IPv4 checksum is summed one word per cycle under the preamble.
* Addresses and ports are taken at the start of each frame. ``ETH_CTRL.enable`` is taken when a
  grid's header is read. While it is 0, every grid is read from the FIFO and discarded, so the
  core never stalls on a disabled output.
* The three frames of a grid are separated by 12 idle bytes, and grids by at least that (measured
  in the testbench).
* If the grid crossing is reset during a frame, the rest of the frame is sent as zero tones with
  the FCS inverted, so every receiver drops it, and the rest of the grid is abandoned
  (``ETH_TX_CUT``).

RGMII
~~~~~

``rgmii_io`` drives TXD and TX_CTL from ODDRX1F cells on ``clk_eth_tx`` (bits 3:0 and EN in the
first half of the cycle, bits 7:4 and EN xor ER in the second) and TXC from an ODDRX1F on
``clk_eth_tx90``, which places each TXC edge 2 ns into its nibble. The receive side takes RXD and
RX_CTL in IDDRX1F cells on ``eth_rxc``. The PHY must add its own RXC delay and no TXC delay
(RGMII-RXID), and is assumed to need at most 1 ns of setup and hold at its TX pins. The pin
budgets are in the specification, "Interface budgets". No tool checks pin timing.

Receive counters
~~~~~~~~~~~~~~~~

``eth_rx`` looks for a preamble and SFD and checks the CRC residue (``0xDEBB20E3``) over the frame
and its FCS. A frame of at least 64 bytes with a good FCS and no RX_ER is counted as good, and any
other frame, including one without SFD, as bad. Both counters are 32 bits and cross to
``clk_eth_tx`` in Gray code. A counter steps at most once per frame, far slower than the two-flop
synchronizer needs. The RX logic is reset by either Ethernet reset, so the counters always start
from zero on both sides together.

MDIO
~~~~

The MDIO master sends Clause 22 frames (32 preamble bits, start, operation, PHY and register
address, turnaround and 16 data bits). MDC is ``clk_eth_tx`` divided by 64, 1.95 MHz, below the
2.5 MHz limit. A transaction takes 33 us. Read bits are sampled just before the rising edge of
MDC. The unit has ``mdc``, ``mdio_o``, ``mdio_oe`` and ``mdio_i``, and the tristate of the
``eth_mdio`` pin is made at the top level.

Ethernet registers (target 4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every access is acknowledged three cycles after ``rb_req``.

The registers are given in ``doc/interface.rst`` ("Ethernet registers (target 4)").

Trace
-----

The trace unit selects one of eight 72-bit probe buses (``probe_data[575:0]`` with one valid bit
each in ``probe_valid[7:0]``, both from the core top) and stores every valid sample of it while
armed. The store holds 4,096 entries of 72 bits, 294,912 bits, which is exactly 16 EBR in the
2,048 x 9 shape. Synthesis maps the single ``prach_sram_dp`` of 4,096 x 72 onto 16 DP16KD. The
registers and the read rules are in the interface document under "Trace (target 5)", and the
buses under "Trace probe buses".

* Arming clears the store pointers. The arm is delayed two cycles, because the core applies the
  bus 7 view (``probe_view``, from ``TRC_CTRL[10:8]``) one cycle after the bus select takes effect
  here, and the first stored sample must come from the new view.
* A sample matches when ``(sample xor TRC_MATCH) and TRC_MASK`` is zero. The first match while
  armed is the trigger. A mask of zero triggers on the first sample.
* ``TRC_PRE`` (0 to 4,095) entries before the trigger are kept if they were captured, and
  4,095 - ``TRC_PRE`` entries follow it, so a full capture holds 4,096 entries.
* A sample in the cycle of an arm or stop write is not written to the store. Stored, it would land
  on the oldest entry of a full store without being counted, and ``TRC_START`` would then point at
  the newest sample.
* Word 0 of an entry fetches the whole entry into a copy for words 1 and 2. The block RAM gives no
  defined word when it reads the entry it writes, and ``READ_OLD`` = 0 leaves out the bypass, so a
  fetch that meets a store write to the same entry is held one cycle (``fetch_retry``). It then
  reads the entry just written. The retry cannot meet a write again, because the write pointer has
  moved on.

Resets of one domain
--------------------

.. list-table::
   :header-rows: 1

   * - Reset
     - Outcome
   * - ``rst_host_n``
     - The USB port, parser and host registers restart (``TOP_RESET`` back to 0). A command in
       progress gets no response, and the host must resynchronize by reading ``HOST_ID``. All five
       crossings reset. A target slave that already has ``rb_req`` finishes, and its acknowledge is
       dropped.
   * - ``rst_link_n``, ``rst_mem_n``, ``rst_core_n``, ``rst_eth_n``
     - That target's crossing resets. An access sent meanwhile waits and starts in the first host
       cycle in which the crossing is up again, or ends with status 1 at its time-out.
       ``rst_core_n`` covers targets 3 and 5. The load stream's ready comes from the memory side
       and stays low while that domain is in reset.
   * - ``rst_eth_n``
     - Registers return to their reset values, so the output is disabled until the host enables it
       again. A frame on the wire is cut short. The grid crossing and the receive counters reset,
       and the core side drops the rest of a grid that the reset cut.
   * - ``rst_ethrx_n``
     - The receive counters restart from zero. A frame that is under way when the reset ends is
       counted as bad. Transmission goes on.
   * - ``rst_core_n`` (Ethernet side)
     - The grid crossing resets. A grid that was not whole in the FIFO is lost and never started.
       A frame that was being sent is finished with zero tones and an inverted FCS.
   * - ``rst_core_n`` (trace)
     - Settings return to zero (bus 0, view antenna 0 real) and the unit is idle. The store contents
       are kept but no longer indexed.

Where requests meet
-------------------

* Only one command is served at a time, so two host accesses never overlap. A ``TOP_RESET`` write
  that puts a domain into reset also resets its crossing and drops a handshake left open by an
  access that timed out. An access sent behind a pulse waits for the release.
* An Ethernet address written between two frames of one grid applies from the next frame.
* A second MDIO command written while one runs is ignored, so the host polls ``ETH_MDIO_STATUS``.
* Writing ``TRC_CTRL`` with arm while capturing restarts the capture. Changes to the bus select,
  mask or match while armed apply to the next sample, and a change of the bus 7 view to the sample
  after it.
* Arm and stop written together arm.
* A ``TRC_DATA`` fetch and a store write of the same entry in one cycle: the fetch waits one cycle
  and returns the entry just written.

Verification
------------

.. list-table::
   :header-rows: 1

   * - Command
     - What it checks
   * - ``bash tb/unit/host/run.sh``
     - ``tb_host``: every target, address errors, unknown command and discard, block access with
       and without a data port, the load stream, an access to a domain in reset, a domain entering
       reset during the access, a read waiting for a reset release, a time-out followed by a late
       acknowledge, a ``TOP_RESET`` pulse on every domain with a read (and once a load word)
       waiting behind it, a held bit under a pulse, a lost link clock, a host reset during an
       access, contention on the USB data bus. The domain resets pass through a ``reset_sync`` as
       at the top level. A monitor checks that every request starts on a crossing that is up and
       idle, and that a waiting access starts in the first host cycle in which its crossing is
       up. The script also runs ``tb_host`` on a copy of ``host_cmd`` whose request leaves a cycle
       late, and fails unless the testbench rejects it.
       ``tb_trace``: trigger at once, match with depth 300, early trigger, stop, depth 4,095, a stop
       with a full store (all 4,096 entries consecutive), 64 reads aimed at the entry being written
       while bus 6 wraps the store (every entry whole, a held fetch returns the written entry, the
       store never reads the entry it writes), the bus 7 view, reset during capture. Run by hand
       without the store gate or without the retry, the stop case and the read case fail
   * - ``bash tb/unit/eth/run.sh``
     - ``tb_eth``: registers, disabled output, three grids back to back, a bad FCS on the RGMII
       loop, an Ethernet reset in mid-frame, a core reset in mid-grid followed by a grid, a
       receive reset alone, MDIO write and read, the gap between frames. ``check_frames.py``
       compares every good frame byte for byte with the model's frame and rebuilds each grid as
       absolute values (value times 2 to the power E) from the packets alone. It also runs on a
       planted frame with one changed tone and a correct FCS, which it must reject

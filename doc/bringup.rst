Board bring-up
==============

Three interfaces of the prototype rest on figures that only a board gives: the skew of the link
lanes, the SDRAM clock to pad and access times, and the insertion delay of the RGMII receive clock.
Each has a sampling point that the host can read and move at run time, and the link trains its own.
Two further self-tests check what the tools could not: the SDRAM cells at every address and the
36-bit block RAM mode. We run these steps in the order below on a new board, because each one
relies on the ones before it. Every register named here is defined in the interface document, and
every address below is the byte address that the host protocol sends (target in bits 30:28, word
times four in bits 15:2).

Before the first step the host checks that it reaches the device at all.

.. list-table::
   :header-rows: 1

   * - Register
     - Address
     - Expected
     - If not
   * - ``HOST_ID``
     - 0x0000_0000
     - 0x50524143
     - no access works, check the USB FIFO mode and ``usb_clkout``
   * - ``HOST_VERSION``
     - 0x0000_0004
     - 0x00010002
     - an older bitstream is loaded
   * - ``HOST_CLOCKS``
     - 0x0000_000C
     - 0x1F07 once the front end runs
     - bit 0 or 1 clear: a PLL is not locked. Bit 2 clear: no forwarded link clock. A bit of 12:8
       clear: that target's domain is held in reset (``TOP_RESET``)

Link training
-------------

The link receiver cannot ask the front end for anything, because every link pin is an input. A
board that is loaded while the front end already runs relocks with the reset taps and
stays untrained. We therefore start by asking the front-end controller for a training run
(``TRAIN_RUN`` frames, 8,192 on the board, 267 us). With ``LNK_TRAIN_CTRL.auto`` at its reset value
of 1, the first 16 training frames in lock start a scan, and the scan ends well inside the run.

* If the link did not lock at all, the hunt steps every tap by 41 (half a bit) every 64 frame
  periods. ``LNK_HUNT_STEPS`` counts the steps, and a count above zero means the forwarded clock sits
  about half a bit from where the reset tap assumes.
* A failed scan leaves every lane as it was and counts in ``LNK_TRAIN_FAILS``. We read
  ``LNK_STATUS`` bits 21:13 for the lanes without a run, look at their eye maps and ask for another
  run.

.. list-table::
   :header-rows: 1

   * - Register
     - Address
     - Expected after one run
     - If not
   * - ``LNK_STATUS``
     - 0x1000_0000
     - [0] 1 (locked), [10] 1 (trained), [11] 0 (no scan running), [12] 0, [21:13] 0
     - [0] 0: no lock, see ``LNK_HUNT_STEPS``. [12] 1: the last scan failed, [21:13] name the lanes
   * - ``LNK_TRAINS``
     - 0x1000_0040
     - 1 more than before the run
     - no scan started: ``auto`` is 0, or fewer than 16 training frames arrived in lock
   * - ``LNK_TRAIN_FRAMES``
     - 0x1000_0050
     - ``TRAIN_RUN`` more than before the run
     - fewer: the link was not locked for the whole run
   * - ``LNK_HUNT_STEPS``
     - 0x1000_004C
     - 0 on a board that matches the link budget
     - each step is half a bit of clock offset
   * - ``BR_STATUS``
     - 0x2000_0000
     - [10] 1 (link trained, seen by the bridge)
     - the trained flag did not cross, or the scan failed

We then read the result of each lane. ``LNK_LANE_l`` (0x1000_0080 + 4 l, lanes 0 to 8) holds the
tap in bits 6:0, the offset in bits 9:8 (0, 1 for +1 bit, 3 for -1 bit) and the chosen error-free
run of the scan in bits 16:10 (low tap) and 23:17 (high tap). The tap is the centre of that run.

* The width of a run, high - low + 1, is the eye of that lane in taps of about 25 ps. We compare it
  with the eye that the link budget gives for the assumed skew and jitter. A run narrower than the
  budget on every lane points at the tap size or the clock, on one lane at that lane's pair.
* The offset is the lane's skew against lane 8 in whole bits. Lane 8 always reads offset 0.
* A run touching tap 0 or 127 is clipped, so its centre is not the centre of the eye.

The eye maps show the whole scan. ``LNK_EYE`` of lane l, offset index o (0 for -1, 1 for 0, 2 for
+1) and word w is at 0x1000_0400 + 4 (16 l + 4 o + w), bit b of word w for tap 32 w + b, and 1 means
no error. Each lane of 0 to 7 should show one run of ones per offset that holds the bit, with zeros
where the sampling point crosses a bit edge. Lane 8 has only offset index 1.

Training errors at the chosen taps
----------------------------------

A scan only judges taps. To see the lanes at their chosen taps, we clear the counters
(``LNK_CTRL`` 0x1000_0004, write 1), write ``LNK_TRAIN_CTRL`` (0x1000_003C) to 0x1000 so that training
frames start no scan, and ask the front-end controller for another run. Every training frame then
counts its bit errors at the lane's current tap and offset.

.. list-table::
   :header-rows: 1

   * - Register
     - Address
     - Expected
     - If not
   * - ``LNK_LANE_ERR_l``
     - 0x1000_00C0 + 4 l
     - 0 on every lane after 8,192 frames
     - a lane with errors sits near an edge of its eye, compare its tap with its eye map
   * - ``LNK_BAD_HDR``
     - 0x1000_0018
     - 0
     - lane 8 itself is marginal
   * - ``LNK_TRAINS``
     - 0x1000_0040
     - unchanged
     - ``auto`` was still 1

We write ``LNK_TRAIN_CTRL`` back to 0x1001 afterwards. A host write of a lane's tap clears the
trained flag, so a lane moved by hand is followed by another training run before captures.

SDRAM window and memory test
----------------------------

Both SDRAM tests run only while the bridge is idle, so the schedule stays disabled. While either
runs, ``BR_STATUS`` bit 11 is 1, an arm is refused and an occasion in that time is counted as
dropped. The sweep and test registers are target 2, words 0x020 to 0x02F, in the interface
document.

* The chip clock sweep writes and reads a pattern at every chip clock tap from 0 to about 98, the
  range where command setup and hold stay positive. Each chip reports the low and high edge of its
  passing window, each with a found flag. The budget tap of 12 should lie inside both windows with
  margin on either side. An edge reported as not found lies at the end of the range, so the window
  is clipped there.
* The chip clock stays at tap 12 after the sweep. We force another tap only when the window shows
  that 12 is near an edge, and then choose it at the operating temperature.
* The memory test then covers every address of both chips, in about 0.28 s. It should end with no
  failure. Otherwise it reports the first failing chip, address and bit, which tells a stuck or
  shorted data line (one bit, every address) from an address line (many bits, a power-of-two
  address) or a marginal setting (scattered words).

Self-test RAM and ROM
---------------------

The self-test memories show whether the 36-bit block RAM mode that 22 RAMs of the core use behaves
as Yosys and nextpnr assume. We write and read back two RAM words, then read three ROM words, each
word followed by ``HOST_TEST_HIGH`` (0x0000_0024), which carries bits 35:32.

.. list-table::
   :header-rows: 1

   * - Step
     - Access
     - Expected reading
   * - write ``HOST_TEST_HIGH`` 0xF, ``TEST_RAM`` word 0 (0x0000_0800) 0xFFFC0000
     -
     -
   * - write ``HOST_TEST_HIGH`` 0x0, ``TEST_RAM`` word 1 (0x0000_0804) 0x0003FFFF
     -
     -
   * - read word 0, then ``HOST_TEST_HIGH``
     - 0x0000_0800, 0x0000_0024
     - 0xFFFC0000, 0xF
   * - read word 1, then ``HOST_TEST_HIGH``
     - 0x0000_0804, 0x0000_0024
     - 0x0003FFFF, 0x0
   * - read ``TEST_ROM`` word 0, then ``HOST_TEST_HIGH``
     - 0x0000_1000, 0x0000_0024
     - 0x3DDDE4BB, 0x9
   * - read ``TEST_ROM`` word 1, then ``HOST_TEST_HIGH``
     - 0x0000_1004, 0x0000_0024
     - 0x6FBC8433, 0x3
   * - read ``TEST_ROM`` word 511, then ``HOST_TEST_HIGH``
     - 0x0000_17FC, 0x0000_0024
     - 0xF0DA727A, 0xE

RAM words that come back with their halves exchanged (0x0003FFFF and 0x0 for word 0) mean the
write and read pins of the mode are crossed. ``scripts/test_rom.py --decode HIGH WORD`` names the
INITVAL rows of any ROM reading, and the specification ("Self-test memories") lists the readings of
the other row orders and the change to the flow that each one asks for. We record the readings
either way, because they settle whether ROMs may take the 36-bit mode.

RGMII receive delay
-------------------

The PHY runs in RGMII-RXID mode and a link partner sends frames to the board at a steady rate
(any broadcast traffic will do, because ``ETH_RX_GOOD`` counts every frame with a good FCS). The
five receive delay cells start at 39 taps, the setting of the budget. We step ``ETH_RX_DELAY``
(0x4000_0048) from 0 to 127 and at each tap read ``ETH_RX_GOOD`` (0x4000_0034) and ``ETH_RX_BAD``
(0x4000_0038) at the start and end of a fixed interval. The interval starts after the write has
settled (bits 14:8 equal to bits 6:0), because a frame received while the cells step can be counted
as bad.

* The taps with good frames and no bad ones form one run. On the assumed figures it is 58 taps
  wide, and a much narrower run means less valid data at the pins than the budget assumes.
* Tap 39 should lie inside the run. Its low end ``d_lo`` gives the insertion delay of RXC as
  0.025 ``d_lo`` + 0.802 ns, against the 0.975 ns that the budget assumes.
* We set ``ETH_RX_DELAY`` to the centre of the run. The setting returns to 39 at every Ethernet TX
  reset, so the host writes it again after one.
* No run at all, with frames arriving, means the PHY adds no receive delay (RGMII mode). Its mode
  straps or its MDIO registers must be set to RGMII-RXID.

First capture
-------------

With the link trained, the SDRAM tested and the Ethernet receive delay set, we set
``SCHED_CTRL`` bit 11 (require training) before enabling the schedule. Occasions then arm only on a
trained link, an untrained one counts in ``DROP_UNTRAINED``, and every grid header shows bit 6 of
its flags set. A relock without training (a reseated cable) keeps the trained taps and offsets, and
so does a press of the button.

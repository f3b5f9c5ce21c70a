# RGMII receive budget and the 2.5 V drive

The receive budget was open because no figure was at hand for the insertion delay of RXC or for
the capture cells. We placed a small design with the RGMII receive balls and cells of the full
design to see what nextpnr-ecp5 0.11.1 reports for that path, and the same design again with DRIVE
on its 2.5 V output. The budget itself is derived in the specification's "Interface budgets".

## Runs

`tests/cases/rgmii/rx_probe.v` holds one DELAYG in SCLK_CENTERED mode and one IDDRX1F on
`eth_rxd[0]`, clocked by `eth_rxc` on K4, and drives `eth_txc` on J6 as an LVCMOS25 output. The
LPF variants add DRIVE to `eth_txc`, or to the 3.3 V `led[0]` as the control.

```
yosys -q -p "read_verilog tests/cases/rgmii/rx_probe.v; synth_ecp5 -top rx_probe -json build/rgmii/rx_probe.json"
sed 's/"eth_txc" IO_TYPE=LVCMOS25/& DRIVE=12/' tests/cases/rgmii/rx_probe.lpf > build/rgmii/txc_12.lpf
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json build/rgmii/rx_probe.json \
  --lpf build/rgmii/txc_12.lpf --placer static --seed 1 --textcfg build/rgmii/txc_12.config \
  --sdf build/rgmii/txc_12.sdf --log build/rgmii/txc_12.log
```

## Receive clock path

nextpnr promotes the clock and routes it through the left-edge DCC and the four centre clock
multiplexers. The delay cell takes 39 taps, the same as on every RGMII receive pin of the full
design (`runs/io/record.md`). A second run with `DEL_VALUE` 1 wrote `0000001`, so the word reads
most significant bit first.

```
Info:     promoting clock net eth_rxc$TRELLIS_IO_IN to global network
arc: G_LDCC3CLKI G_JPCLKT71
word: IOLOGICD.DELAY.DEL_VALUE 0100111
```

The SDF of the same run has 0.25 ns from the pad to the DCC, no delay from the DCC to the
IDDRX1F clock pin, no delay for the 39 taps and 0.1 ns of setup with no hold at the cell. These
are fixed placeholders, not device figures. The Trellis timing data for speed grade 7 gives the
IDDRX1F 0.353 ns of setup and 0.215 ns of hold, and the LVCMOS25 input 0.857 to 0.940 ns, and
the budget uses those. Nothing on this machine gives the insertion delay of the primary clock
network, which stays assumed.

```
(INTERCONNECT eth_rxc\$tr_io/O \$gbuf\$eth_rxc\$TRELLIS_IO_IN/CLKI (250:250:250) (250:250:250))
(INTERCONNECT \$gbuf\$eth_rxc\$TRELLIS_IO_IN/CLKO eth_rxd\[0\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
(SETUPHOLD (posedge DI) (posedge CLK) (100:100:100) (0:0:0))
```

## Drive at 2.5 V

Every DRIVE on `eth_txc` gave the warning and a configuration identical to the one without DRIVE.
DRIVE on the 3.3 V control pin was written.

```
Warning: Trellis limitation: DRIVE can only be set on 3V3 IO pins.
```

| LPF | Warning | Configuration against the one without DRIVE |
|---|---|---|
| `eth_txc` DRIVE=4, 8, 12, 16 | yes, each | identical |
| `led[0]` DRIVE=4 | no | adds `enum: PIOB.DRIVE 4` |
| `led[0]` DRIVE=16 | no | adds `enum: PIOB.DRIVE 16` |

The RGMII transmit drive stays in the known issues.

## Budget before and after

| Figure | Before | After |
|---|---|---|
| receive setup margin, RGMII-RXID | not given | 0.66 ns, assumed insertion delay |
| receive hold margin, RGMII-RXID | not given | 0.80 ns, assumed insertion delay |
| receive margin, PHY delay off | not given | fails, 1.04 ns of setup or 0.90 ns of hold short |

## Not checked

- The insertion delay of RXC, the tap size and the data sheet's setup and hold for this interface
  type. The margins hold for an insertion delay from 0.31 to 1.78 ns with 25 ps taps.
- Duty-cycle distortion of RXC in the global network.
- The full design was not placed again for this change. Its committed runs report only the fabric
  paths of `eth_rxc` (189.54 to 213.81 MHz in `runs/pnr/run8.md`).
- Only nextpnr-ecp5 0.11.1 was tried for DRIVE.

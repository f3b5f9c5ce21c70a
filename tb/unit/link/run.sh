#!/bin/sh
set -e
cd "$(dirname "$0")/../../.."
out=build/link
mkdir -p $out

# LINT
verilator --lint-only -Wall --top-module link_rx rtl/link/link_rx.v rtl/link/lnk_*.v rtl/common/*.v > /dev/null
verilator --lint-only -Wall --top-module clk_loss rtl/link/clk_loss.v rtl/common/sync2.v > /dev/null
for cell in sync2 reset_sync pulse_sync handshake fifo_ram async_fifo; do
    verilator --lint-only -Wall --top-module $cell rtl/common/*.v > /dev/null
done
# The primitive stubs warn about themselves, so only lines naming the gearbox count.
cells=$(yosys-config --datdir)/ecp5/cells_bb.v
verilator --lint-only -Wall -Wno-fatal --top-module lnk_gearbox rtl/fpga/lnk_gearbox.v "$cells" > $out/lint_gearbox.log 2>&1
if grep -q "rtl/fpga/lnk_gearbox.v" $out/lint_gearbox.log; then
    cat $out/lint_gearbox.log
    exit 1
fi

# CROSSING CELLS
iverilog -g2005 -Wno-timescale -o $out/tb_cdc tb/unit/link/tb_cdc.v rtl/common/*.v
vvp -n $out/tb_cdc > $out/tb_cdc.log
grep -q '^PASS' $out/tb_cdc.log || { cat $out/tb_cdc.log; exit 1; }
grep '^PASS' $out/tb_cdc.log

# FIFO ON BLOCK RAM
# SYNTHESIS selects the EBR instances in fifo_ram, run here against the models of ebr_models.v.
for shape in 72x9 32x10; do
    iverilog -g2005 -Wno-timescale -DSYNTHESIS -Ptb_cdc.WIDTH=${shape%x*} -Ptb_cdc.ADDR_WIDTH=${shape#*x} \
        -o $out/tb_cdc_$shape tb/unit/link/tb_cdc.v tb/unit/link/ebr_models.v rtl/common/*.v
    vvp -n $out/tb_cdc_$shape > $out/tb_cdc_$shape.log
    if ! grep -q '^PASS' $out/tb_cdc_$shape.log || grep -q 'FAIL' $out/tb_cdc_$shape.log; then
        cat $out/tb_cdc_$shape.log; exit 1
    fi
    echo "$shape: $(grep '^PASS' $out/tb_cdc_$shape.log)"
done

# LINK RECEIVER, VERILATOR
verilator --binary --timing -O2 -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    --top-module tb_link -Mdir $out/obj_tb_link \
    tb/unit/link/tb_link.v rtl/link/link_rx.v rtl/link/lnk_*.v rtl/link/clk_loss.v rtl/common/*.v > $out/verilate.log 2>&1
$out/obj_tb_link/Vtb_link > $out/tb_link_verilator.log 2>&1 || true
grep -q '^PASS tb_link' $out/tb_link_verilator.log || { grep -m20 FAIL $out/tb_link_verilator.log; exit 1; }

# LINK RECEIVER, ICARUS
if [ "${ICARUS:-1}" = 1 ]; then
    iverilog -g2005 -Wno-timescale -Wno-sensitivity-entire-array -o $out/tb_link \
        tb/unit/link/tb_link.v rtl/link/link_rx.v rtl/link/lnk_*.v rtl/link/clk_loss.v rtl/common/*.v
    vvp -n $out/tb_link > $out/tb_link_icarus.log 2>&1 || true
    grep -q '^PASS tb_link' $out/tb_link_icarus.log || { grep -m20 FAIL $out/tb_link_icarus.log; exit 1; }
fi

grep -E '^(latency|relocks|windows)' $out/tb_link_verilator.log
echo "PASS link unit checks"

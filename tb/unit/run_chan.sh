#!/bin/sh
# Channelizer unit test; run from the repository root
set -e

out=build/chan/unit
cases=tests/cases
mkdir -p "$out"

# The committed vectors and cases must match the current model
python3 model/check_channelizer.py --vectors "$out"
python3 model/gen_cases.py --out "$out"
for name in chan_adc.hex chan_expect_all.hex chan_expect_mask.hex \
  workload_adc.hex workload_frames.hex ring_adc.hex ring_frames.hex errors_adc.hex errors_frames.hex; do
  if ! cmp -s "$out/$name" "$cases/$name"; then
    echo "FAIL run_chan: $cases/$name differs from the model"
    exit 1
  fi
done

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module rxb_chan_tb -Mdir "$out/obj" -o rxb_chan_tb \
  tb/models/kit_cells.sv \
  rtl/common/rxb_clock_gate.sv \
  rtl/top/rxb_pfb.sv \
  rtl/top/rxb_fft_bf2i.sv \
  rtl/top/rxb_fft_bf2ii.sv \
  rtl/top/rxb_fft_twiddle.sv \
  rtl/top/rxb_fft_cmul.sv \
  rtl/top/rxb_fft16.sv \
  rtl/top/rxb_chan_dist.sv \
  rtl/top/rxb_channelizer.sv \
  tb/unit/rxb_chan_tb.sv

status=0
for run in "all ffff" "mask a5c3"; do
  set -- $run
  "$out/obj/rxb_chan_tb" +adc="$cases/chan_adc.hex" +expect="$cases/chan_expect_$1.hex" +mask="$2" \
    | tee "$out/chan_$1.log"
  grep -q "^PASS" "$out/chan_$1.log" || status=1
done

if [ "$status" -eq 0 ]; then
  echo "PASS run_chan"
else
  echo "FAIL run_chan"
fi
exit "$status"

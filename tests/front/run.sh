#!/bin/sh
# Pixel receiver and lane dispatcher unit benches: ./run.sh [receiver|dispatch] [--break]
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
work="$root/build/front"
mkdir -p "$work"

benches="receiver dispatch"
extra=""
for word in "$@"; do
  case "$word" in
    --break) extra="+break" ;;
    receiver|dispatch) benches="$word" ;;
    *) echo "usage: $0 [receiver|dispatch] [--break]"; exit 2 ;;
  esac
done

build() {
  name=$1
  shift
  echo "front: building $name bench"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
    --top-module "${name}_tb" --Mdir "$work/obj_$name" -o "${name}_tb" \
    "$@" > "$work/build_$name.log" 2>&1 || { cat "$work/build_$name.log"; echo "FAIL: build of $name"; exit 1; }
}

status=0

# Run one case and keep its log
run() {
  name=$1
  label=$2
  shift 2
  echo "front: running $name $label"
  log="$work/${name}_$label.log"
  "$work/obj_$name/${name}_tb" "$@" $extra > "$log" 2>&1 || true
  grep "^$name: ERROR" "$log" | head -n 3
  grep "^$name:" "$log" | grep -v ERROR | tail -n 12
  if ! grep -q "^$name: PASS" "$log"; then
    status=1
  fi
}

for bench in $benches; do
  case $bench in
    receiver)
      build receiver \
        "$root/tests/front/receiver_tb.sv" \
        "$root/rtl/pixel_receiver.sv" \
        "$root/rtl/config_packet.sv" \
        "$root/rtl/async_fifo.sv" \
        "$root/rtl/sync_cell.sv" \
        "$root/rtl/reset_sync.sv" \
        "$root/rtl/clock_mux.sv" \
        "$root/tb/cells/sg13g2_mux2_2.v"
      run receiver pixel_12p5 +pix_period=12.5 +core_phase=1.3 +seed=1
      run receiver pixel_8p695 +pix_period=8.695 +core_phase=3.9 +seed=2
      run receiver pixel_8p695_near +pix_period=8.695 +core_phase=0.75 +seed=3
      ;;
    dispatch)
      for lanes in 4 3 5 6; do
        build dispatch "-GN_LANES=$lanes" \
          "$root/tests/front/dispatch_tb.sv" \
          "$root/rtl/lane_table.sv" \
          "$root/rtl/lane_dispatch.sv" \
          "$root/rtl/group_queue.sv"
        run dispatch "lanes_$lanes" +seed=$lanes
      done
      ;;
  esac
done

if [ $status -eq 0 ]; then
  echo "PASS"
else
  echo "FAIL"
fi
exit $status

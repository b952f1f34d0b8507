#!/bin/sh
# ============================================================================
# check_pin_order.sh  Pin order of a hand-off file against the floorplan's
# ============================================================================
pins=$1
floorplan=flow/cxl_txll.pins

awk '!/^#/ {print $1, $3}' "$pins" > "$pins.order"
grep -v '^#' "$floorplan" > "$pins.floorplan"
if [ ! -s "$pins.order" ]; then
  echo "check_pin_order: FAIL $pins lists no port"
  exit 1
fi
if ! diff "$pins.floorplan" "$pins.order" > "$pins.diff"; then
  echo "check_pin_order: FAIL $pins differs from $floorplan in order:"
  head -8 "$pins.diff"
  exit 1
fi
echo "check_pin_order: $(wc -l < "$pins.order") ports on their edges in the order of $floorplan"
rm -f "$pins.order" "$pins.floorplan" "$pins.diff"

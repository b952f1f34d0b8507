#!/bin/bash
# ============================================================================
# kit.sh  Run-time copy of the ASAP7 kit views
# ============================================================================
set -euo pipefail

platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
kit=${1:-build/kit}

flavours="L SL"
corners="SS TT FF"
macro=fakeram_256x128

rm -rf "$kit"
mkdir -p "$kit"/{lef,lib,gds,verilog,platform}

# Technology and cell LEFs, technology first
cp "$platform/lef/asap7_tech_1x_201209.lef" "$kit/lef/"
for flavour in $flavours; do
  cp "$platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef" "$kit/lef/"
done
cp "$platform/lef/$macro.lef" "$kit/lef/"
ls "$kit"/lef/asap7_tech_*.lef "$kit"/lef/asap7sc7p5t_*.lef "$kit/lef/$macro.lef" > "$kit/lef.list"

# Liberty by corner, LVT ahead of SLVT
for corner in $corners; do
  for flavour in $flavours; do
    vt=${flavour}VT
    for group in AO INVBUF OA SIMPLE SEQ; do
      source_lib=$(ls "$platform"/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib* | sort | head -1)
      target="$kit/lib/$(basename "${source_lib%.gz}")"
      if [[ $source_lib == *.gz ]]; then
        gzip -dc "$source_lib" > "$target"
      else
        cp "$source_lib" "$target"
      fi
      echo "$target" >> "$kit/lib_${corner,,}.list"
    done
  done
done

# The macro has one typical view, which every corner reads
cp "$platform/lib/NLDM/$macro.lib" "$kit/lib/"
for corner in $corners; do
  echo "$kit/lib/$macro.lib" >> "$kit/lib_${corner,,}.list"
done

# Layout
for flavour in $flavours; do
  cp "$platform/gds/asap7sc7p5t_28_${flavour}_220121a.gds" "$kit/gds/"
done
ls "$kit"/gds/*.gds > "$kit/gds.list"

# Cell models, renamed from the RVT originals; the fakeram has no GDS
for source_model in "$platform"/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v; do
  for flavour in $flavours; do
    name=$(basename "$source_model" | sed "s/_RVT_/_${flavour}VT_/")
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" \
        -e "s/\baltos_/altos_${flavour,,}_/g" "$source_model" > "$kit/verilog/$name"
  done
done
cp "$platform/verilog/$macro.v" "$kit/verilog/"
ls "$kit"/verilog/*.v > "$kit/verilog.list"

# Platform scripts that the flow sources
cp "$platform/openRoad/make_tracks.tcl" "$kit/platform/"
cp "$platform/setRC.tcl" "$kit/platform/"
cp "$platform/rcx_patterns.rules" "$kit/platform/"
cp "$platform/KLayout/asap7.lyt" "$platform/KLayout/asap7.lyp" "$kit/platform/"

echo "kit: $(ls "$kit"/*/ | grep -c '\.') files in $kit"

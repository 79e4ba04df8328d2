#!/bin/sh
# Run-time copies of the asap7 Liberty files, unzipped for Yosys, ABC and OpenROAD
set -eu

platform_lib="$1/lib/NLDM"
target="$2"
mkdir -p "$target"

# File dates as the platform's corner lists name them
for corner in SS TT FF; do
  for vt in LVT RVT SLVT; do
    for name in AO_${vt}_${corner}_nldm_211120 INVBUF_${vt}_${corner}_nldm_220122 \
                OA_${vt}_${corner}_nldm_211120 SIMPLE_${vt}_${corner}_nldm_211120; do
      gunzip -c "$platform_lib/asap7sc7p5t_$name.lib.gz" > "$target/asap7sc7p5t_$name.lib"
    done
    cp "$platform_lib/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib" "$target/"
  done
done

cp "$platform_lib/fakeram_256x128.lib" "$platform_lib/fakeregfile_64x64.lib" "$target/"

#!/usr/bin/env bash
set -euo pipefail

kit=${KIT_DIR:-$FLOW_HOME/platforms/asap7}
root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:-$root/build/platform/asap7}
stamp=$out.sha256

# INPUT DIGEST
# The copy is rebuilt only when the kit's files or this script change in content.
digest=$( { cd "$kit" && find . \( -type f -o -type l \) -print0 | LC_ALL=C sort -z | xargs -0 sha256sum
            sha256sum "$root/flow/make_platform.sh" | cut -c1-64; } | sha256sum | cut -c1-64)
if [[ -f $stamp && -d $out && $(cat "$stamp") == "$digest" ]]; then
  echo "platform: $out is up to date"
  exit 0
fi

rm -rf "$out" "$stamp"
mkdir -p "$(dirname "$out")"
cp -a "$kit" "$out.partial"
cd "$out.partial"

# SLVT FILES
find . \( -name '*SLVT*' -o -name '*_28_SL_*' -o -name 'cells_*_SL.v' \) -print -delete | sed 's|^|platform: removed |'

# SLVT MACROS IN MIXED LEFS
# The multi-bit flop LEFs hold all three flavours in one file.
for lef in lef/*.lef; do
  if grep -q '^MACRO .*_ASAP7_75t_SL$' "$lef"; then
    awk '/^MACRO .*_ASAP7_75t_SL$/ { skip = 1 }
         !skip { print }
         skip && /^END .*_ASAP7_75t_SL$/ { skip = 0 }' "$lef" > "$lef.new"
    mv "$lef.new" "$lef"
    echo "platform: dropped SLVT macros from $lef"
  fi
done

# CONFIGURATION
# Asking the copy for SLVT is an error, not a silent fall back to RVT.
awk '{ print }
     /^export VT_LIST / {
       print "ifneq ($(filter SLVT,$(VT_LIST)),)"
       print "  $(error this ASAP7 platform copy has no SLVT views)"
       print "endif"
     }' config.mk > config.mk.new
mv config.mk.new config.mk
grep -q 'no SLVT views' config.mk

# The layer table names the technology LEF relative to a flow checkout.
sed -i "s|<lef-files>./platforms/asap7/lef/|<lef-files>$out/lef/|" KLayout/asap7.lyt

cd "$root"
mv "$out.partial" "$out"
python3 "$root/flow/check_no_slvt.py" --platform "$out"
echo "$digest" > "$stamp"
echo "platform: built $out"

#!/usr/bin/env bash
set -u
corner=$1
liberty=$2
lef=$3
name=$4
here=$(dirname "$0")
views=${BUILD_DIR:?}/views
work=${VIEWS_CHECK_WORK:?}
openroad="openroad -threads ${THREADS:-4} -no_init -no_splash -exit"
mkdir -p "$work"

for file in "$BUILD_DIR/final.odb" "$views/tfi_$corner.spef" "${SDC_FILE:?}" "$liberty" "$lef"; do
  test -f "$file" || { echo "views-check: $file is missing"; exit 1; }
done

# the block's own figures at this corner
VIEWS_CHECK_CORNER=$corner VIEWS_CHECK_SPEF=$views/tfi_$corner.spef VIEWS_CHECK_SDC=$SDC_FILE \
  VIEWS_CHECK_PORTS=$here/sample_ports.txt VIEWS_CHECK_OUT=$work/reference_$corner.txt \
  $openroad "$here/reference.tcl" > "$work/reference_$corner.log" 2>&1 \
  || { tail -5 "$work/reference_$corner.log"; echo "views-check: no block figures at $corner, log in $work/reference_$corner.log"; exit 1; }

# the views read back and compared
status=0
VIEWS_CHECK_CORNER=$corner VIEWS_CHECK_LIB=$liberty VIEWS_CHECK_LEF=$lef \
  VIEWS_CHECK_REFERENCE=$work/reference_$corner.txt VIEWS_CHECK_PORTS=$here/sample_ports.txt VIEWS_CHECK_WORK=$work \
  $openroad "$here/model.tcl" > "$work/$name.log" 2>&1 || status=$?
grep -E '^(FAIL|Error|abstract|model pins|figures judged|earliest|VIEWS CHECK)' "$work/$name.log"
if [ $status -ne 0 ] || ! grep -q "^VIEWS CHECK PASS at $corner" "$work/$name.log"; then
  echo "views-check: $name failed (status $status), log in $work/$name.log"
  exit 1
fi

#!/usr/bin/env bash
# Picture of the routed top
set -euo pipefail

if [ $# -ne 2 ]; then
  echo "usage: $0 TOP.odb PICTURE.png" >&2
  exit 2
fi
database=$(realpath "$1")
picture=$2
project=$(cd "$(dirname "$0")/../.." && pwd)
mkdir -p "$(dirname "$picture")"
picture=$(realpath "$picture")

# draw the placement with the top's M6 and M7 wires
# The slices are abstracts in the top's database, so they show as outlines,
# and the M6 wires over them show the routing bands.
echo "image: drawing $database"
rm -f "$picture"
DB=$database PNG=$picture PIXELS=1400 ROUTING=1 LAYERS="M6 M7" PROJECT_DIR=$project \
  xvfb-run -a openroad -no_splash -threads 1 -exit "$project/scripts/layout_image.tcl" > "$picture.log" 2>&1 ||
  { echo "image: FAIL openroad stopped, see $picture.log"; exit 1; }
[ -s "$picture" ] || { echo "image: FAIL no picture written, see $picture.log"; exit 1; }

# keep the picture small enough for the README
bytes=$(stat -c %s "$picture")
echo "image: wrote $picture, $bytes bytes"
if [ "$bytes" -gt 300000 ]; then
  echo "image: FAIL the picture is over 300 KB"
  exit 1
fi

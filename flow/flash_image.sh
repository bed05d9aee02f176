#!/bin/bash
# SPI flash image from the routed update and golden builds: flow/flash_image.sh UPDATE.config GOLDEN.config OUT
set -euo pipefail
cd "$(dirname "$0")/.."

update_config=${1:?update build textual configuration}
golden_config=${2:?golden build textual configuration}
out=${3:?output folder}
mkdir -p "$out"

for config in "$update_config" "$golden_config"; do
    [[ -f $config ]] || { echo "flash_image.sh: no configuration $config (run flow/pnr.sh first)"; exit 1; }
done

# The usercode tells the images apart: the version register's value for the
# update, ASCII GOLD for the golden image. Neither sets --bootaddr, because
# multi-boot would send the next PROGRAMN to the golden image instead of
# address 0.
update_usercode=0x00020000
golden_usercode=0x474F4C44
ecppack --compress --usercode $((update_usercode)) "$update_config" "$out/update.bit"
ecppack --compress --usercode $((golden_usercode)) "$golden_config" "$out/golden.bit"

python3 tools/flash_image.py build --update "$out/update.bit" --golden "$out/golden.bit" \
    --update-usercode "$update_usercode" --golden-usercode "$golden_usercode" \
    --flash-mbit 128 --golden-address 0x800000 --out "$out"
python3 tools/flash_image.py check "$out/flash.bin" --layout "$out/layout.json"

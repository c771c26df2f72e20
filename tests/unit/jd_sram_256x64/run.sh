#!/usr/bin/env bash
# Run the SRAM wrapper unit test for the 256-word wrapper; the bench is shared with the 512-word one
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
WORDS=256 exec "$here/../jd_sram_512x64/run.sh"

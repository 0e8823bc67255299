#!/usr/bin/env bash
# =============================================================================
# ci.sh
# Full-size checks of both levels, from a clean checkout
# =============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."

THREADS=${THREADS:-6}
OUT=build/ci
TILE_PLACED=build/tile/layout/results/asap7/psd_tile/base/3_place.def
TOP_PLACED=build/top/layout/results/asap7/psd_top/base/3_place.def

passed=0
failed=0
failures=()

# check NAME COMMAND...: runs one check, counts it, and goes on
check() {
  local name=$1
  shift
  echo "== ${name}: $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "== ${name}: pass"
  else
    failed=$((failed + 1))
    failures+=("${name}")
    echo "== ${name}: FAIL"
  fi
}

mkdir -p "${OUT}"

# Model, benches and sign-off's function checks
check model           make model-test
check fourstate       make fourstate THREADS=4
check handshake       make handshake THREADS=4
check tile-function   signoff run signoff/psd_tile.toml --only lock,design,bench,coverage,mutants --out "${OUT}/tile_function"
check top-function    signoff run signoff/psd_top.toml --only lock,design,bench,coverage,mutants --out "${OUT}/top_function"

# Tile at full size through detailed routing
check tile-flow       make tile THREADS="${THREADS}"
check tile-floorplan  make check-tile
check tile-early      signoff run signoff/psd_tile.toml --early "${TILE_PLACED}" --out "${OUT}/tile_early"
check tile-layout     signoff run signoff/psd_tile.toml --only constrained,sdc,macros,grid,routing,slack --out "${OUT}/tile_layout"
check tile-equivalent make equiv-tile THREADS="${THREADS}"

# Top at full size through detailed routing
check top-flow        make final-top THREADS="${THREADS}"
check top-floorplan   make check-top
check top-early       signoff run signoff/psd_top.toml --early "${TOP_PLACED}" --out "${OUT}/top_early"
check top-layout      signoff run signoff/psd_top.toml --only constrained,sdc,macros,grid,routing,slack --out "${OUT}/top_layout"
check top-equivalent  make equiv-top THREADS="${THREADS}"

if [ "${failed}" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "ci: ${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]

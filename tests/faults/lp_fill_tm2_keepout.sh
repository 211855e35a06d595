#!/bin/bash
# ----------------------------------------------------------------------------
# lp_fill_tm2_keepout.sh - TopMetal2 fill with no keep-out beside a strap
# ----------------------------------------------------------------------------

# The filled DEF unless another is named
def=${1:-build/lp_fill/final.def}
test -f "$def" || { echo "lp_fill_tm2_keepout: no DEF $def"; exit 1; }

# One TopMetal2 fill shape moved to 1 um from a strap's long edge
python3 scripts/bad_layout.py fill-by-strap --def "$def" -o "$def.fault" || exit 1
mv "$def.fault" "$def"
echo "lp_fill_tm2_keepout: one TopMetal2 fill shape of $def moved to 1 um from a strap"

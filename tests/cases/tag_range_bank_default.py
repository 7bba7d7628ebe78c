#!/usr/bin/env python3
import sys

# A copy of the bank whose tag count is its own 512 instead of the design's define, so that a
# build at 256 or 1,024 checks the tag index against 512 in the banks.
source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

default = "parameter TAGS_PER_BANK = `ifdef SAS_RX_TAGS_PER_BANK `SAS_RX_TAGS_PER_BANK `else 512 `endif"
if text.count(default) != 1:
    sys.exit("tag_range_bank_default: %s sets TAGS_PER_BANK from the define %d times, expected once"
             % (source, text.count(default)))
with open(target, "w") as handle:
    handle.write(text.replace(default, "parameter TAGS_PER_BANK = 512"))
print("tag_range_bank_default: the bank of %s keeps 512 tags" % source)

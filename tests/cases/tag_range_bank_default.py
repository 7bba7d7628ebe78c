#!/usr/bin/env python3
import re
import sys

# A copy of the top in which the four banks keep their own default TAGS_PER_BANK, so that a
# build at 256 or 1,024 checks the tag index against 512 in the banks.
source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

pattern = re.compile(r"ctx_bank #\(\s*\.TAGS_PER_BANK \(TAGS_PER_BANK\)\s*\) (u_bank\d) \(")
text, count = pattern.subn(r"ctx_bank \1 (", text)
if count != 4:
    sys.exit("tag_range_bank_default: %s passes TAGS_PER_BANK to %d banks, expected 4" % (source, count))
with open(target, "w") as handle:
    handle.write(text)
print("tag_range_bank_default: the parameter taken from the four banks of %s" % source)

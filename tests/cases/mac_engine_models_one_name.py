"""Writes copies of the three timing models that all name their library mac_engine."""
import re
import sys

target_dir, sources = sys.argv[1], sys.argv[2:]
for source in sources:
    text, count = re.subn(r'^library \(mac_engine_\w+\)', 'library (mac_engine)', open(source).read(), count=1, flags=re.M)
    if count != 1:
        sys.exit('no library mac_engine_* in ' + source)
    open(target_dir + '/' + source.rsplit('/', 1)[-1], 'w').write(text)

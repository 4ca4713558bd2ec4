#!/usr/bin/env python3
# The [frozen] table's list of removed cells
#
# The ECO's patch stage lists the release 1.1 cells that it removes in
# build/noumea_eco/patch_removed.txt. With --write this rewrites the except
# list of the sign-off file's [frozen] table from it; with --check it fails
# where the two differ.
import re
import sys


def main():
    removed_path, toml_path, mode = sys.argv[1], sys.argv[2], sys.argv[3]
    with open(removed_path) as stream:
        removed = sorted({line.strip() for line in stream if line.strip()})
    if not removed:
        sys.exit('FAIL %s lists no removed cell' % removed_path)
    with open(toml_path) as stream:
        text = stream.read()
    match = re.search(r'^except = \[(.*?)\]$', text, re.M | re.S)
    if not match:
        sys.exit('FAIL %s has no except list in its [frozen] table' % toml_path)
    listed = sorted(re.findall(r'"([^"]+)"', match.group(1)))
    if mode == '--check':
        missing = [name for name in removed if name not in listed]
        extra = [name for name in listed if name not in removed]
        if missing or extra:
            print('FAIL except list: %d removed cells missing (%s), %d listed cells not removed (%s)'
                  % (len(missing), ' '.join(missing[:5]), len(extra), ' '.join(extra[:5])))
            sys.exit(1)
        print('frozen_except: the except list names the %d removed cells' % len(removed))
        return
    if mode != '--write':
        sys.exit('frozen_except: the mode is --write or --check, not %s' % mode)
    lines = []
    for index in range(0, len(removed), 8):
        lines.append('  ' + ', '.join('"%s"' % name for name in removed[index:index + 8]) + ',')
    text = text[:match.start()] + 'except = [\n' + '\n'.join(lines) + '\n]' + text[match.end():]
    with open(toml_path, 'w') as stream:
        stream.write(text)
    print('frozen_except: %d removed cells written to %s' % (len(removed), toml_path))


if __name__ == '__main__':
    main()

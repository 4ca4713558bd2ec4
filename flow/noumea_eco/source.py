#!/usr/bin/env python3
# Patched copy of the frozen sources
#
# Copies rtl/, tb/, model/ and design.json into the given folder, applies
# each patch there with patch -p1, and points the copy's design.json at the
# copied files, so that sign-off and synthesis read the patched design.
import json
import os
import shutil
import subprocess
import sys


def main():
    target = sys.argv[1]
    patches = sys.argv[2:]
    if os.path.exists(target):
        shutil.rmtree(target)
    os.makedirs(target)
    for folder in ('rtl', 'tb', 'model'):
        shutil.copytree(folder, os.path.join(target, folder), ignore=shutil.ignore_patterns('__pycache__'))
    shutil.copy('design.json', target)
    for patch in patches:
        print('source: applying %s' % patch, flush=True)
        subprocess.run(['patch', '-p1', '--forward', '--batch', '-d', target, '-i', os.path.abspath(patch)], check=True)

    # Point the copy's description at its own files
    path = os.path.join(target, 'design.json')
    with open(path) as stream:
        design = json.load(stream)
    design['files'] = [os.path.join(target, name) for name in design['files']]
    design['bench']['files'] = [os.path.join(target, name) for name in design['bench']['files']]
    design['model'] = os.path.join(target, design['model'])
    design['flow']['config'] = 'flow/noumea_eco/config.mk'
    for name in design['files'] + design['bench']['files'] + [design['model']]:
        if not os.path.exists(name):
            sys.exit('source: %s is missing from the patched copy' % name)
    with open(path, 'w') as stream:
        json.dump(design, stream, indent=2)
        stream.write('\n')
    print('source: %d RTL files and %d bench runs in %s' % (len(design['files']), len(design['bench']['plusargs']), target))


if __name__ == '__main__':
    main()

#!/usr/bin/env python3
# =============================================================================
# manifest.py    File list of one revision's hand-off views
# =============================================================================

import argparse
import hashlib
import subprocess
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as handle:
        for block in iter(lambda: handle.read(1 << 20), b''):
            digest.update(block)
    return digest.hexdigest()


# Untracked files count as well, because a revision can be built from
# scripts that are not yet committed.
def commit(root):
    head = subprocess.run(['git', '-C', str(root), 'rev-parse', 'HEAD'],
                          check=True, capture_output=True, text=True).stdout.strip()
    status = subprocess.run(['git', '-C', str(root), 'status', '--porcelain'],
                            check=True, capture_output=True, text=True).stdout
    return head + ('-dirty' if status.strip() else '')


def stage_text(name, stamp):
    if not stamp:
        return name
    return f'{name}, stamp {Path(stamp).read_text().split()[0][:12]}'


def main():
    parser = argparse.ArgumentParser(description='Write MANIFEST.txt for a hand-off folder.')
    parser.add_argument('folder', type=Path)
    parser.add_argument('--root', type=Path, required=True, help='repository root')
    parser.add_argument('--revision', required=True)
    parser.add_argument('--build', required=True, help='build folder of the revision')
    parser.add_argument('--run', default='', help='run that made the layout')
    parser.add_argument('--stage', action='append', default=[],
                        help='NAME=STAMP, the content stamp of a flow stage')
    parser.add_argument('--file', action='append', default=[], required=True,
                        help='FILE=STAGE for each file of the folder')
    arguments = parser.parse_args()

    stamps = dict(entry.split('=', 1) for entry in arguments.stage)
    files = [entry.split('=', 1) for entry in arguments.file]
    listed = {name for name, _ in files}
    present = {path.name for path in arguments.folder.iterdir() if path.name != 'MANIFEST.txt'}
    if present != listed:
        print(f'manifest: unlisted {sorted(present - listed)}, missing {sorted(listed - present)}',
              file=sys.stderr)
        return 1

    rows = []
    for name, stage in files:
        path = arguments.folder / name
        label = stage_text(stage, stamps.get(stage, ''))
        rows.append((name, str(path.stat().st_size), sha256(path), label))

    width = [max(len(row[column]) for row in rows) for column in range(3)]
    lines = [
        f'batangas_sic hand-off views, {arguments.revision} revision',
        '',
        f'Commit  {commit(arguments.root)}',
        f'Build   {arguments.build}',
    ]
    if arguments.run:
        lines.append(f'Run     {arguments.run}')
    lines += [
        '',
        'The stage column names the step that wrote each file. For a flow stage it',
        'gives the first twelve digits of the stage\'s content stamp, which changes',
        'with any input of the stage.',
        '',
        f'{"file":<{width[0]}}  {"bytes":>{width[1]}}  {"sha256":<{width[2]}}  stage',
    ]
    for name, size, digest, label in rows:
        lines.append(f'{name:<{width[0]}}  {size:>{width[1]}}  {digest:<{width[2]}}  {label}')
    (arguments.folder / 'MANIFEST.txt').write_text('\n'.join(lines) + '\n')
    print(f'Listed {len(rows)} files in {arguments.folder / "MANIFEST.txt"}')
    return 0


if __name__ == '__main__':
    sys.exit(main())

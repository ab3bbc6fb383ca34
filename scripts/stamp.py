#!/usr/bin/env python3
import argparse
import hashlib
import sys
from pathlib import Path


def digest(files, texts):
    total = hashlib.sha256()
    for text in texts:
        total.update(b'text\0' + text.encode() + b'\0')
    for name in files:
        path = Path(name)
        if not path.is_file():
            sys.exit(f'stamp: missing input {name}')
        content = hashlib.sha256(path.read_bytes()).hexdigest()
        total.update(f'file\0{name}\0{content}\0'.encode())
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser(description='Rewrite a stamp file only when the content of its inputs changes.')
    parser.add_argument('stamp', type=Path)
    parser.add_argument('files', nargs='*')
    parser.add_argument('--text', action='append', default=[], help='a setting that the stage depends on')
    args = parser.parse_intermixed_args()

    # Sorting keeps the stamp independent of the order in which make lists the files.
    value = digest(sorted(set(args.files)), args.text) + '\n'
    if args.stamp.is_file() and args.stamp.read_text() == value:
        return
    args.stamp.parent.mkdir(parents=True, exist_ok=True)
    args.stamp.write_text(value)


if __name__ == '__main__':
    main()

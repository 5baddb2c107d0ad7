"""Case files for $readmemh"""

from pathlib import Path


def write_hex(path, entries, digits):
    """Write the entry count, then one lower-case entry a line.

    digits is the width of every entry, or a list with the width of each.
    """
    entries = [int(entry) for entry in entries]
    widths = [digits] * len(entries) if isinstance(digits, int) else list(digits)
    if len(widths) != len(entries):
        raise ValueError(f"{path}: one width per entry")
    lines = [f"{len(entries):x}"]
    for entry, width in zip(entries, widths):
        if not 0 <= entry < 1 << (4 * width):
            raise ValueError(f"{path}: entry {entry:#x} does not fit {width} digits")
        lines.append(f"{entry:0{width}x}")
    Path(path).write_text("\n".join(lines) + "\n")


def read_hex(path):
    """Entries of a case file, after checking its count line."""
    lines = [line.strip() for line in Path(path).read_text().splitlines() if line.strip()]
    count = int(lines[0], 16)
    entries = [int(line, 16) for line in lines[1:]]
    if len(entries) != count:
        raise ValueError(f"{path}: count line says {count}, file holds {len(entries)}")
    return entries

# $readmemh vector files

from pathlib import Path


def pack_fields(values, width):
    """Pack values, first value in the least significant bits, two's complement per field."""
    mask = (1 << width) - 1
    word = 0
    for index, value in enumerate(values):
        word |= (int(value) & mask) << (width * index)
    return word


def unpack_fields(word, width, count, signed=True):
    mask = (1 << width) - 1
    values = []
    for index in range(count):
        value = (word >> (width * index)) & mask
        if signed and value >> (width - 1):
            value -= 1 << width
        values.append(value)
    return values


def format_lines(values, digits, header):
    lines = [f"// {header}"]
    for value in values:
        value = int(value)
        if value < 0 or value >> (4 * digits):
            raise ValueError(f"{value:#x} does not fit in {digits} hex digits")
        lines.append(f"{value:0{digits}x}")
    return "\n".join(lines) + "\n"


def read_values(path):
    """Values of a vector file, comment lines skipped."""
    values = []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("//"):
            values.append(int(line, 16))
    return values


def sync_files(files, folder, check, report=print):
    """Write each text file into folder, or with check count those that differ on disk."""
    stale = 0
    for file_name, text in files.items():
        path = Path(folder) / file_name
        if check:
            if not path.exists() or path.read_text() != text:
                report(f"STALE {path}")
                stale += 1
        else:
            path.parent.mkdir(parents=True, exist_ok=True)
            path.write_text(text)
    return stale

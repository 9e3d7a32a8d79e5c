"""Records of a GDS stream"""

# Record types that carry dates: the library's and each structure's header
# hold the times of last change and last access, twelve 16-bit fields.
DATED = (0x01, 0x05)
DATES_LENGTH = 28
END_OF_LIBRARY = 0x04


def records(data, name):
    """(offset, record) of each record up to the end of the library, then the padding after it as one piece."""
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"{name}: stream ends inside a record header at byte {position}")
        length = int.from_bytes(data[position:position + 2], "big")
        kind = data[position + 2]
        if length < 4 or position + length > len(data):
            raise ValueError(f"{name}: bad record length {length} at byte {position}")
        yield position, data[position:position + length]
        position += length
        if kind == END_OF_LIBRARY:
            if any(data[position:]):
                raise ValueError(f"{name}: {len(data) - position} bytes after the end of the library are not padding")
            return
    raise ValueError(f"{name}: no end-of-library record")


def undated(record):
    """The record with its dates cleared, if it carries any."""
    if record[2] in DATED and len(record) == DATES_LENGTH:
        return record[:4] + bytes(DATES_LENGTH - 4)
    return record

"""Atom address to LPDDR5 bank, row and column."""


def map_atom(atom):
    """Return (bank, row, col) of a 33-bit atom address (byte address >> 6)."""
    select = atom & 1
    pair = (atom >> 3) & 0x7
    bank_group = ((pair & 1) << 1) | select
    bank_address = (((pair >> 2) & 1) << 1) | ((pair >> 1) & 1)
    bank = (bank_group << 2) | bank_address
    col = (((atom >> 6) & 0xF) << 2) | ((atom >> 1) & 0x3)
    row = (atom >> 10) & 0x1FFFF
    return bank, row, col

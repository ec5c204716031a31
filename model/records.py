# ----------------------------------------------------------------------
# records.py            Record words of the FIFO and their decoding
# ----------------------------------------------------------------------

TAG_STAMP = 0x80
TAG_SYNC = 0x81
PAYLOAD_BITS = 56
PAYLOAD_MASK = (1 << PAYLOAD_BITS) - 1


def stream_record(stage, stream, value):
    tag = ((stage & 3) << 5) | (stream & 31)
    return (tag << PAYLOAD_BITS) | (value & PAYLOAD_MASK)


def stamp_record(stamp):
    return (TAG_STAMP << PAYLOAD_BITS) | (stamp & PAYLOAD_MASK)


def sync_record(stamp):
    return (TAG_SYNC << PAYLOAD_BITS) | (stamp & PAYLOAD_MASK)


def decode(word):
    """Split a record into a dict with its type and fields."""
    tag = (word >> PAYLOAD_BITS) & 0xFF
    payload = word & PAYLOAD_MASK
    if tag == TAG_STAMP:
        return {"type": "stamp", "stamp": payload}
    if tag == TAG_SYNC:
        return {"type": "sync", "stamp": payload}
    if tag & 0x80:
        return {"type": "unknown", "tag": tag, "payload": payload}
    value = payload - (1 << PAYLOAD_BITS) if payload >> (PAYLOAD_BITS - 1) else payload
    return {"type": "stream", "stage": (tag >> 5) & 3, "stream": tag & 31,
            "value": value}


def split(word):
    """The two APB reads of a record, REC_LOW then REC_HIGH."""
    return word & 0xFFFFFFFF, (word >> 32) & 0xFFFFFFFF

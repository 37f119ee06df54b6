from . import arith, packets
from .binner import (BATCH_SLOTS, Batch, CaseResult, Config, Decision, OrderError, SlotEntry,
                     StreamResult, admission_schedule, cull, decide, run_case)
from .packets import (BinSize, Camera, Clear, Flush, Meshlet, Plane, Projection,
                      Unknown, decode_record, decode_replay, decode_survivor, encode_payload,
                      encode_record, encode_replay, encode_survivor)

__all__ = [
    "arith", "packets", "BATCH_SLOTS", "Batch", "CaseResult", "Config", "Decision",
    "OrderError", "SlotEntry", "StreamResult", "admission_schedule", "cull", "decide",
    "run_case", "BinSize", "Camera", "Clear", "Flush", "Meshlet", "Plane",
    "Projection", "Unknown", "decode_record", "decode_replay", "decode_survivor",
    "encode_payload", "encode_record", "encode_replay", "encode_survivor",
]

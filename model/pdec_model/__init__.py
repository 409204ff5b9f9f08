from . import block, decoder, ldpc, resync, ring

__all__ = ["block", "decoder", "ldpc", "resync", "ring"]

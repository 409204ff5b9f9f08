from . import decoder, ldpc

__all__ = ["decoder", "ldpc"]

# ============================================================================
# __init__.py
# Host package of the sequencer prototype
# ============================================================================

# ----------------------------------------------------------------------------
# Failures
# ----------------------------------------------------------------------------
class SfcError(Exception):
    pass


class BridgeTimeout(SfcError):
    pass


class FramingError(SfcError):
    pass


class ConfigError(SfcError):
    pass


class CheckFailed(SfcError):
    pass


__all__ = ["SfcError", "BridgeTimeout", "FramingError", "ConfigError", "CheckFailed"]

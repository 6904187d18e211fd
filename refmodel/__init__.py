from .snc_model import (
    AhbResponse,
    Decision,
    Entry,
    PortHeld,
    PortNotReady,
    Recall,
    SncModel,
    Walk,
    WalkerPaused,
)

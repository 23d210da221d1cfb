from .ring import DEFAULT_CONFIG, Config, Status
from .rules import AmbiguousStimulus
from .stimulus import Builder
from .top import Operation, Stimulus, System, simulate

__all__ = ["AmbiguousStimulus", "Builder", "Config", "DEFAULT_CONFIG", "Operation", "Status",
           "Stimulus", "System", "simulate"]

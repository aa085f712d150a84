"""Bit-exact reference model of the optical-flow estimator."""

from . import blocks, pipeline, scatter, sf, stream
from .blocks import Config, pack, unpack, window, window_field
from .frame import global_view, run_copy, run_frame, run_frame_global, strip

__all__ = ["Config", "blocks", "global_view", "pack", "pipeline", "run_copy", "run_frame",
           "run_frame_global", "scatter", "sf", "stream", "strip", "unpack", "window",
           "window_field"]

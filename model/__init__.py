"""Fowey-ASU reference model"""
